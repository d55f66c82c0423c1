# ------------------------------------------------------------------------------
# port_slacks.tcl    Worst setup and hold slack at each port
# ------------------------------------------------------------------------------

foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
}

# ==============================================================================
# Slack by port
# ==============================================================================

proc worst_slack {delay args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

# Clock sources start no data path of their own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A model carries no clock path shared between its arcs, so flat timing is also
# taken without the credit for the common part of launch and capture clocks.
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend ports $port
  }
}
foreach credit {1 0} {
  set sta_crpr_enabled $credit
  foreach port $ports {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set setup($credit,$port) [worst_slack max $side $port]
    set hold($credit,$port)  [worst_slack min $side $port]
  }
}

set table [open $::env(VIEWS_OUT) w]
puts $table "# port direction setup_ns hold_ns setup_without_credit_ns hold_without_credit_ns"
foreach port $ports {
  puts $table [join [list [get_full_name $port] [get_property $port direction] \
    $setup(1,$port) $hold(1,$port) $setup(0,$port) $hold(0,$port)]]
}
close $table
