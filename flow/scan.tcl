# ------------------------------------------------------------------------------
# scan.tcl    Flops swapped for scan flops
# ------------------------------------------------------------------------------

source flow/open.tcl

# The flops are swapped by hand before the power grid, because OpenROAD's
# scan replacement crashes on this kit once the grid exists.
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set inverter    [[ord::get_db] findMaster sg13g2_inv_1]
set scan_enable [core_net_of_port $scan_enable_port]

set flops {}
foreach inst [$block getInsts] {
  if {[string match $plain_flop_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set inverted 0
foreach inst $flops {
  set name [$inst getName]
  foreach pin {CLK D RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    set net($pin) [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }

  # An output register's net into its delay chain is kept, so it is released
  # for the swap and kept again after it.
  set kept {}
  foreach pin {D Q} {
    if {$net($pin) ne "NULL" && [$net($pin) isDoNotTouch]} {
      $net($pin) setDoNotTouch 0
      lappend kept $net($pin)
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D RESET_B Q} {
    if {$net($pin) ne "NULL"} {
      [$flop findITerm $pin] connect $net($pin)
    }
  }
  [$flop findITerm SCE] connect $scan_enable
  foreach kept_net $kept {
    $kept_net setDoNotTouch 1
  }

  # The scan flop has no inverted output, so an inverter rebuilds it.
  if {$net(Q_N) ne "NULL"} {
    if {$net(Q) eq "NULL"} {
      set net(Q) [odb::dbNet_create $block ${name}_q]
      [$flop findITerm Q] connect $net(Q)
    }
    set inst [odb::dbInst_create $block $inverter ${name}_inverted]
    [$inst findITerm A] connect $net(Q)
    [$inst findITerm Y] connect $net(Q_N)
    incr inverted
  }
}
# Clock gates that synthesis inferred come with their test enable tied low.
set joined 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set gate_net [$enable getNet]
  if {$gate_net eq $scan_enable} {
    continue
  }
  set tied 1
  if {$gate_net ne "NULL"} {
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {!$tied} {
    puts "clock gate [$inst getName] keeps its test enable [$gate_net getName]"
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$gate_net ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_enable
  $inst setDoNotTouch $kept
  incr joined
}
global_connect

puts "scan flops [llength $flops], inverters added $inverted, clock gates joined to scan enable $joined"

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
