# Scan flops and clock-gate test enables of ptc_top
# Each DFFHQN of the top becomes the SDFH of its size and Vt, with SE on
# scan_en. The two flops of the reset synchronizer are on no chain: they have
# an asynchronous clear, and no scan flop of the kit has one. The clock gates'
# SE pins, tied low by synthesis, go to scan_en.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_([LRS]+)$} [[$flop getMaster] getName] -> size vt
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en

  # Until the chains are stitched, each flop shifts its own state.
  [$scan findITerm SI] connect [dict get $nets QN]
}
utl::info FLW 941 "[llength $flops] flops replaced by scan flops"

# Clock gates
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie_net [$enable getNet]
  $enable disconnect
  $enable connect $scan_en
  incr gates

  # Drop the tie cell once it drives nothing
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
utl::info FLW 942 "$gates clock gates enabled by scan_en"

# Every other register has a scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match u_reset_sync/* [$inst getName]]} {
    utl::error FLW 943 "[$inst getName] ($master) has no scan twin"
  }
}
