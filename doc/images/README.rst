=============
Layout Images
=============

The images ``slice_placed.png``, ``pair_switch_placed.png`` and
``engine_placed.png`` are generated. Each shows the placed DEF of its level
with the supply wires left out, and was written by::

    make picture-LEVEL

which runs ``flow/scripts/picture.tcl`` in OpenROAD on
``build/LEVEL/base/place/LEVEL.def``. The images come from the placement run of the CI flow
at commit 86ea513. Standard cells are too small to show at
this size, so the images show the die, the macros or partitions, and the pins.
