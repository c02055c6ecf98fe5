=============
Layout Images
=============

The images ``slice_routed.png``, ``pair_switch_routed.png`` and
``engine_routed.png`` are generated. Each shows the routed DEF of its level
with the supply wires left out, and was written by::

    make routed-picture-LEVEL

which runs ``flow/scripts/picture.tcl`` in OpenROAD on
``build/LEVEL/base/final/LEVEL.def``. ``engine_routed.png`` comes from the top of run r6 after its closing stage
(runs/port_skew_and_floor.rst, Section 1, layout of commit 0083624), and
``slice_routed.png`` and ``pair_switch_routed.png`` from the partitions of
the build of runs/reload_repairs.rst (Section 3, layouts of commit 0e26731),
which the top of r6 uses unchanged. The images ``LEVEL_placed.png`` (``make picture-LEVEL``, on
the placed DEF) come from the placement run of the CI flow at commit 86ea513,
with the earlier 500.04 x 417.15 um top.
