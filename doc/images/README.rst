=============
Layout Images
=============

The images ``slice_routed.png``, ``pair_switch_routed.png`` and
``engine_routed.png`` are generated. Each shows the routed DEF of its level
with the supply wires left out, and was written by::

    make routed-picture-LEVEL

which runs ``flow/scripts/picture.tcl`` in OpenROAD on
``build/LEVEL/base/final/LEVEL.def``. ``engine_routed.png`` comes
from the top after the closure stage (run r29 of Closure of the Top) on the
working tree of commit 839e334; ``pair_switch_routed.png`` comes from the
closing build of commit 550cb7d;
``slice_routed.png`` comes from the release build of commit f2b5e4e, whose
slice layout the closing build repeats byte for byte. The images ``LEVEL_placed.png`` (``make picture-LEVEL``, on
the placed DEF) come from the placement run of the CI flow at commit 86ea513,
with the earlier 500.04 x 417.15 um top.
