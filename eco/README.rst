============
ECO Revision
============

1 Patch
=======

The eco revision is the base design with the late change of the
specification, Section 14: the CREDIT_FLOOR register and the credit floor
stall of the sparsify pipeline. The base RTL and testbench stay frozen, and the
change is kept as one unified diff against rtl/ and tb/ in
``credit_floor.patch``.

The files that the patch changes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Change
   * - rtl/are_pkg.sv
     - CREDIT_FLOOR_RESET (2)
   * - rtl/ahb_regfile.sv
     - CREDIT_FLOOR at offset 0x20, a core-domain field
   * - rtl/config_bridge.sv
     - three more bits in the configuration vector (81:79)
   * - rtl/engine.sv
     - one register per slice on the way to config_credit_floor
   * - rtl/slice.sv
     - config_credit_floor[2:0] and its input register
   * - rtl/sparsify_path.sv
     - the floor compare in the advance decision
   * - tb/engine_tb_pkg.sv, tb/engine_tb.sv
     - the register, and the credit floor runs of the egress_block and
       resets tests
   * - tb/slice_unit_tb.sv
     - the floor input, with the floor rule checked on the credit counter
   * - tb/engine_smoke_tb.sv
     - the reset value read at 0x20

2 Use
=====

``make eco-source`` copies rtl/ and tb/ into build/eco/src and applies the
patch there. It fails when a hunk does not apply, or applies only with an
offset or fuzz, because the base has then moved under the patch. Every target
that takes ``VARIANT=eco`` builds the copy first:

    make synth-slice VARIANT=eco      # build/slice/eco/synth/slice.v
    make unit-test VARIANT=eco
    make bench coverage mutants VARIANT=eco

The design files designs/LEVEL_eco.json name the patched copy, and
signoff/LEVEL_eco.toml chooses them when the sign-off command runs with
``-D variant=eco``. The top's eco synthesis reads the views of the
partitions' layout ECOs, which the layout ECO writes.

To change the patch, edit the copy in build/eco/src and run
``make eco-patch``, which writes ``credit_floor.patch`` again from the copy.
