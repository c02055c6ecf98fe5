=============
Layout Images
=============

The images ``slice_routed.png``, ``pair_switch_routed.png`` and
``engine_routed.png`` are generated. Each shows the routed DEF of its level
with the supply wires left out, and was written by::

    make routed-picture-LEVEL

which runs ``flow/scripts/picture.tcl`` in OpenROAD on
``build/LEVEL/base/final/LEVEL.def``. ``engine_routed.png`` comes from the top laid out with the OpenROAD views
after its closing stage, on the working tree of commit 7d2ac91 (runs/rtl_repairs.rst,
Section 6); ``slice_routed.png`` comes from the slice of the repaired RTL
(layout of commit 0792231, unchanged since); ``pair_switch_routed.png`` comes
from the closing build of commit 550cb7d. The images ``LEVEL_placed.png`` (``make picture-LEVEL``, on
the placed DEF) come from the placement run of the CI flow at commit 86ea513,
with the earlier 500.04 x 417.15 um top.
