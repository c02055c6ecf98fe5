# =============================================================================
# scan_swap.tcl - replace plain flops by scan flops
# =============================================================================

# The platform's DFFHQNx* and SDFHx* share drive and QN polarity. swapMaster
# refuses masters with more pins, so each flop is rebuilt under its own name
# with the same D, CLK and QN nets. Every scan flop is LVT, whatever flavour
# the floorplan's timing repair chose before this step.
set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [[$block findBTerm scan_en] getNet]
set swapped   0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name        [$inst getName]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

puts "scan flops swapped in: $swapped"
