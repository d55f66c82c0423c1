# ------------------------------------------------------------------------------
# clear_query.tcl    Clear paths of the domain resets, by class
# ------------------------------------------------------------------------------

foreach file $::env(CLEAR_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CLEAR_NETLIST)
link_design $::env(CLEAR_TOP)
set ::clock_tree_built 1
read_sdc $::env(CLEAR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLEAR_SPEF)

set corner $::env(CLEAR_CORNER)
set mode   $::env(CLEAR_MODE)

# ==============================================================================
# Netlist walks
# ==============================================================================

proc master_of {cell} {
  return [get_property $cell ref_name]
}

proc is_register {cell} {
  return [regexp {^sg13g2_s?df} [master_of $cell]]
}

proc is_clock_gate {cell} {
  return [string match sg13g2_slgcp* [master_of $cell]]
}

proc is_macro {cell} {
  return [string match RM_IHPSG13_* [master_of $cell]]
}

proc cell_pin {cell name} {
  return [get_pins -quiet -of_objects $cell -filter "name == $name"]
}

proc constant_pin {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Whether a change at an input pin can pass its cell under the mode's case
# analysis: not at a constant pin, not at the deselected input of a mux with
# a constant select, and not at the scan input of a register whose scan
# enable is held low.
proc passes {load} {
  if {[constant_pin $load]} {
    return 0
  }
  set cell [get_cells -of_objects $load]
  set name [get_property $load lib_pin_name]
  if {[string match sg13g2_mux2* [master_of $cell]]} {
    set select [cell_pin $cell S]
    if {$name ne "S" && [constant_pin $select]} {
      return [expr {$name eq ([sta::pin_sim_logic_value $select] ? "A1" : "A0")}]
    }
  }
  if {$name eq "SCD" && [is_register $cell]} {
    return [expr {[sta::pin_sim_logic_value [cell_pin $cell SCE]] ne "0"}]
  }
  return 1
}

# Start of the logic that drives a pin, through buffers, inverters, delay
# cells and input pads: an output pin of another cell, or an input port
proc start_of {pin} {
  for {set hops 0} {$hops < 16} {incr hops} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [master_of $cell]
    if {$master eq "sg13g2_IOPadIn"} {
      set pin [get_pins -of_objects $cell -filter "name == pad"]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list pin $driver]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

proc clocks_of {pin} {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    return ""
  }
  return [lsort -unique [get_full_name $clocks]]
}

# Loads of an output pin through buffers, inverters and delay cells
proc tree_loads {pin} {
  set loads {}
  set todo [list $pin]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [master_of $cell]]} {
        lappend todo [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend loads $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads $port
    }
  }
  return $loads
}

# Clock gate or clock of a register or macro clock pin: the first clock gate
# upstream through buffers and inverters, or the clock's ungated tree
proc clock_group {pin} {
  set clocks [clocks_of $pin]
  for {set hops 0} {$hops < 40} {incr hops} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[is_clock_gate $cell]} {
      return [get_full_name $cell]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [master_of $cell]]} {
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return "[join $clocks ,]:ungated"
}

proc clock_pin_of {cell} {
  foreach name {CLK A_CLK} {
    set pin [cell_pin $cell $name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# Input pins that a reset register's low output reaches, each with the level
# that it takes while the register is low and whether the walk passed an AND
# cell. The walk passes buffers, inverters, muxes whose select the mode holds
# (the test mux), and the AND cells of the gate enables, where a low input
# forces the output: nand2, and2, and a mux2 whose S is low with A0 tied low.
proc clear_fanout {pin} {
  set levels {}
  set todo [list [list $pin 0 0]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item current level through_and
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set key [get_full_name $load]
      if {[dict exists $levels $key]} {
        continue
      }
      dict set levels $key [list $level $through_and $load]
      if {![passes $load]} {
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [master_of $cell]
      set name [get_property $load lib_pin_name]
      set next ""
      set and_cell 0
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set next $level
      } elseif {[regexp {^sg13g2_inv} $master]} {
        set next [expr {!$level}]
      } elseif {[string match sg13g2_mux2* $master]} {
        if {$name ne "S" && [constant_pin [cell_pin $cell S]]} {
          set next $level
        } elseif {$name eq "S" && $level == 0 && [sta::pin_sim_logic_value [cell_pin $cell A0]] eq "0"} {
          set next 0
          set and_cell 1
        }
      } elseif {[regexp {^sg13g2_nand2_} $master] && $level == 0} {
        set next 1
        set and_cell 1
      } elseif {[regexp {^sg13g2_and2_} $master] && $level == 0} {
        set next 0
        set and_cell 1
      }
      if {$next ne ""} {
        lappend todo [list [get_pins -of_objects $cell -filter "direction == output"] $next \
                        [expr {$through_and || $and_cell}]]
      }
    }
  }
  return $levels
}

# ==============================================================================
# Domain reset drivers
# ==============================================================================

# Each domain reset leaves its register through a test mux whose select is
# test_mode. The register is the one behind the mux input that mode func
# selects (A0), through buffers.
set resets {}
foreach mux [get_cells -quiet *.u_bypass.u_cell] {
  lassign [start_of [cell_pin $mux S]] type select
  if {$type ne "port" || [get_full_name $select] ne "test_mode"} {
    error "[get_full_name $mux] is not selected by test_mode"
  }
  lassign [start_of [cell_pin $mux A0]] type driver
  if {$type ne "pin" || ![is_register [get_cells -of_objects $driver]]} {
    error "[get_full_name $mux] has no register on its input A0"
  }
  set register [get_cells -of_objects $driver]
  set name [get_full_name $mux]
  regexp {u_(\w+)_reset\.u_bypass} $name -> name
  set clock_pin [cell_pin $register CLK]

  # RESET_B pins that the register's fall clears
  set fanout [clear_fanout [cell_pin $register Q]]
  set held {}
  set held_pins {}
  set behind_and 0
  set high 0
  dict for {key value} $fanout {
    lassign $value level through_and pin
    if {[get_property $pin lib_pin_name] ne "RESET_B"} {
      continue
    }
    if {$level != 0} {
      incr high
      continue
    }
    dict set held $key 1
    lappend held_pins $pin
    incr behind_and $through_and
  }
  dict set resets $name mux        $mux
  dict set resets $name register   $register
  dict set resets $name clock_pin  $clock_pin
  dict set resets $name clock      [clocks_of $clock_pin]
  dict set resets $name fanout     $fanout
  dict set resets $name held       $held
  dict set resets $name held_pins  $held_pins
  dict set resets $name behind_and $behind_and
  dict set resets $name high       $high
}
set expected_resets $::env(CLEAR_RESET_COUNT)
if {[dict size $resets] != $expected_resets} {
  error "found [dict size $resets] domain reset drivers behind the test muxes, expected $expected_resets"
}

proc reset_register_name {name} {
  return [get_full_name [dict get $::resets $name register]]
}

# The reset whose low level a pin takes
proc reset_of_pin {pin} {
  set key [get_full_name $pin]
  dict for {name reset} $::resets {
    if {[dict exists $reset fanout $key] && [lindex [dict get $reset fanout $key] 0] == 0} {
      return $name
    }
  }
  return ""
}

set registers_all [get_cells -filter "ref_name =~ sg13g2_*df*" *]

# ==============================================================================
# Crossing endpoints, as the listed-stage query finds them
# ==============================================================================

# An input port is asynchronous to a register when the constraints time no
# hold or removal path between them.
proc timed_from_port {port pin} {
  set paths [find_timing_paths -from $port -to $pin -path_delay min]
  return [expr {[llength $paths] > 0}]
}

set listed_lines {}
set register_count 0
set crossing_count 0
set listed_count 0
foreach cell $registers_all {
  if {![regexp {^sg13g2_s?dfr} [master_of $cell]]} {
    continue
  }
  incr register_count
  set own [clocks_of [cell_pin $cell CLK]]
  foreach pin_name {D RESET_B} {
    set pin [cell_pin $cell $pin_name]
    if {$pin eq ""} {
      continue
    }
    set found [start_of $pin]
    if {$found eq ""} {
      continue
    }
    lassign $found type start
    set kind ""
    if {$type eq "port"} {
      if {![timed_from_port $start $pin]} {
        set kind "port [get_full_name $start]"
      }
    } else {
      set source [get_cells -of_objects $start]
      if {[regexp {^sg13g2_s?dfr} [master_of $source]]} {
        set theirs [clocks_of [cell_pin $source CLK]]
        if {$theirs ne "" && $own ne "" && $theirs ne $own} {
          set kind "register [get_full_name $source] ($theirs)"
        }
      }
    }
    if {$kind eq ""} {
      continue
    }
    incr crossing_count
    set name [get_full_name $cell]
    if {[regexp {_sync\.stage1(\[\d+\])?\$} $name]} {
      incr listed_count
      lappend listed_lines "listed $name $pin_name $own from $kind"
    } else {
      lappend listed_lines "crossing $name $pin_name $own from $kind"
    }
  }
}

# ==============================================================================
# TS-2 second stages
# ==============================================================================

proc clear_source {cell} {
  lassign [start_of [cell_pin $cell RESET_B]] type start
  if {$type eq "port"} {
    return [get_full_name $start]
  }
  if {$type eq "pin"} {
    return [get_full_name [get_cells -of_objects $start]]
  }
  return "unknown"
}

# The rule covers the synchronizer second stages that drive a domain reset.
# Each must take its D through buffers from a register of its own clock whose
# RESET_B the mode holds constant, so that it never samples an asynchronous
# change. The core reset register takes its D from logic behind the core
# synchronizer, which core_rst_n clears as a timed input, and is covered by
# the paths from that port below.
set second_lines {}
set second_report {}
set second_subjects 0
dict for {name reset} $resets {
  set register [dict get $reset register]
  set clock    [dict get $reset clock]
  if {![regexp {_sync\.stage2(\[\d+\])?\$} [get_full_name $register]]} {
    lappend second_report [format "  %-9s %-50s not a synchronizer second stage, timed from its port" \
      $name [get_full_name $register]]
    continue
  }
  incr second_subjects
  lassign [start_of [cell_pin $register D]] type start
  set source ""
  if {$type eq "pin" && [is_register [get_cells -of_objects $start]]} {
    set source [get_cells -of_objects $start]
  }
  if {$source eq ""} {
    set from "logic"
    set why "not a register through buffers"
  } else {
    set from [get_full_name $source]
    set why ""
    if {[clocks_of [cell_pin $source CLK]] ne $clock} {
      set why "of clock [clocks_of [cell_pin $source CLK]]"
    } elseif {![constant_pin [cell_pin $source RESET_B]]} {
      set why "cleared by [clear_source $source]"
    }
  }
  if {$why eq ""} {
    lappend second_report [format "  %-9s %-50s D from %s: synchronous" $name [get_full_name $register] $from]
    continue
  }
  lappend second_lines "miss TS-2 [get_full_name $register] D $clock from $from $why"
  lappend second_report [format "  %-9s %-50s D from %s: samples an asynchronous change, %s" \
    $name [get_full_name $register] $from $why]
}
set expected_subjects $::env(CLEAR_SECOND_STAGE_COUNT)
if {$second_subjects != $expected_subjects} {
  error "found $second_subjects synchronizer second stages among the domain reset drivers, expected $expected_subjects"
}

# ==============================================================================
# Paths without a clear arc
# ==============================================================================

# With the clear arcs off, every path from a reset register is an ordinary
# sign-off path: the logic behind its Q and the recovery and removal checks
# at the RESET_B pins. Their worst slacks are given for context only.
set context {}
dict for {name reset} $resets {
  foreach delay {max min} {
    set worst_data Inf
    set worst_clear Inf
    foreach path [find_timing_paths -from [dict get $reset clock_pin] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set slack [get_property $path slack]
      if {[get_property $endpoint lib_pin_name] eq "RESET_B"} {
        set worst_clear [expr {min($worst_clear, $slack)}]
      } else {
        set worst_data [expr {min($worst_data, $slack)}]
      }
    }
    dict set context $name $delay [list $worst_data $worst_clear]
  }
}

# Class 7 needs, at each RESET_B pin that a reset clears, the earliest
# arrival of the capturing edge at CLK less the setup uncertainty and the
# pin's recovery time. That is the required time of the pin's recovery check
# against the reset register, taken with the clock reconvergence credit off.
set sta_crpr_enabled 0
set recovery_required {}
dict for {name reset} $resets {
  set pins [dict get $reset held_pins]
  if {[llength $pins] == 0} {
    continue
  }
  foreach path [find_timing_paths -from [dict get $reset clock_pin] -to $pins -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set point [lindex [get_property $path points] end]
    dict set recovery_required [get_full_name [get_property $path endpoint]] \
      [expr {[get_property $point arrival] + [get_property $path slack]}]
  }
}
set sta_crpr_enabled 1

# ==============================================================================
# Exceptions
# ==============================================================================

# Each line of the exceptions file: clock gate, AND cell, the AND cell's
# input pin that carries the gate's own enable, its input pin that takes the
# reset (the term), and the reason, separated by tabs. Lines that start with
# # are comments.
set clear_q {}
foreach cell $registers_all {
  lappend clear_q [cell_pin $cell Q]
}

proc through_for {name} {
  set own [cell_pin [dict get $::resets $name register] Q]
  return [lsearch -all -inline -not -exact $::clear_q $own]
}

# Pins clocked by a gate: the data pins of every register and SRAM on its
# output through buffers, and through each clock gate there (a sub-gate) the
# sub-gate's own enable and everything behind it
proc gated_group {gate} {
  set pins {}
  set registers 0
  set macros {}
  set gates 0
  set todo [list [cell_pin $gate GCLK]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_property $load lib_pin_name]
      if {[regexp {^sg13g2_(buf|dlygate)} [master_of $cell]]} {
        lappend todo [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[is_clock_gate $cell] && $name eq "CLK"} {
        incr gates
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $input lib_pin_name] ne "CLK"} {
            lappend pins $input
          }
        }
        lappend todo [cell_pin $cell GCLK]
      } elseif {[is_register $cell] && $name eq "CLK"} {
        incr registers
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $input lib_pin_name] ni {CLK RESET_B}} {
            lappend pins $input
          }
        }
      } elseif {[is_macro $cell] && $name in {A_CLK A_BIST_CLK}} {
        if {[get_full_name $cell] in $macros} {
          continue
        }
        lappend macros [get_full_name $cell]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $input lib_pin_name] ni {A_CLK A_BIST_CLK}} {
            lappend pins $input
          }
        }
      }
    }
  }
  return [list $pins "$registers registers, [llength $macros] SRAMs, $gates sub-gates"]
}

set exceptions {}
set exception_faults 0
set exceptions_file [expr {[info exists ::env(CLEAR_EXCEPTIONS)] ? $::env(CLEAR_EXCEPTIONS) : ""}]
if {$exceptions_file ne ""} {
  set stream [open $exceptions_file]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$exceptions_file:$number: expected 5 fields separated by tabs, found [llength $fields]"
    }
    lassign $fields gate_name and_name enable_name term_name reason
    set gate [get_cells -quiet $gate_name]
    if {$gate eq "" || ![is_clock_gate $gate]} {
      error "$exceptions_file:$number: $gate_name is not a clock gate of the netlist"
    }
    set and_cell [get_cells -quiet $and_name]
    if {$and_cell eq ""} {
      error "$exceptions_file:$number: $and_name is not a cell of the netlist"
    }
    set entry [dict create line $number gate $gate and $and_cell enable_name $enable_name term_name $term_name \
                 reason $reason fault ""]
    set term [cell_pin $and_cell $term_name]
    set enable_input [cell_pin $and_cell $enable_name]
    set gate_enable [cell_pin $gate GATE]
    set reaches 0
    foreach load [tree_loads [get_pins -of_objects $and_cell -filter "direction == output"]] {
      if {$load eq $gate_enable} {
        set reaches 1
      }
    }
    set reset_name ""
    if {$term eq "" || [get_property $term direction] ne "input"} {
      dict set entry fault "$term_name is not an input pin of $and_name"
    } elseif {$enable_input eq "" || [get_property $enable_input direction] ne "input" || $enable_input eq $term} {
      dict set entry fault "$enable_name is not an input pin of $and_name besides the term"
    } elseif {!$reaches} {
      dict set entry fault "$and_name does not drive the enable of $gate_name through buffers and inverters"
    } elseif {[set reset_name [reset_of_pin $term]] eq ""} {
      dict set entry fault "$term_name of $and_name is not on a domain reset net"
    } elseif {[set other [reset_of_pin $enable_input]] ne ""} {
      dict set entry fault "$enable_name of $and_name is on the $other reset net as well"
    } elseif {[clocks_of [cell_pin $gate CLK]] ne [dict get $resets $reset_name clock]} {
      dict set entry fault "$gate_name is not clocked by the clock of the $reset_name reset"
    }
    if {[dict get $entry fault] ne ""} {
      incr exception_faults
      lappend exceptions $entry
      continue
    }
    lassign [gated_group $gate] group_pins group_size

    # The clears that reach the group settle before e(c+2) and must keep
    # hold at e(c), because the term closes the gate at e(c+1). Only paths
    # through a clear arc move, and the term's own path stays one cycle.
    set from [dict get $resets $reset_name clock_pin]
    set through [through_for $reset_name]
    set_multicycle_path -setup 2 -from $from -through $through -through $enable_input -to $gate_enable
    set_multicycle_path -hold 1  -from $from -through $through -through $enable_input -to $gate_enable
    if {[llength $group_pins] > 0} {
      set_multicycle_path -setup 2 -from $from -through $through -to $group_pins
      set_multicycle_path -hold 1  -from $from -through $through -to $group_pins
    }
    dict set entry reset $reset_name
    dict set entry term $term
    dict set entry enable_input $enable_input
    dict set entry group_pins $group_pins
    dict set entry group_size $group_size
    lappend exceptions $entry
  }
  close $stream
}

# ==============================================================================
# Clear paths
# ==============================================================================

# The timer leaves clear arcs out by default. With them on, a path that
# starts at a reset register and passes the Q pin of any other register must
# have passed that register's RESET_B->Q arc.
set sta_preset_clear_arcs_enabled 1

set check_of {max setup min hold}

proc first_cleared {path own} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "Q"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$cell ne $own && [is_register $cell]} {
      return [get_full_name $cell]
    }
  }
  return "-"
}

# Register whose Q reaches an output port through buffers, inverters, muxes
# and output pads alone
proc drives_port {cell} {
  set todo [list [cell_pin $cell Q]]
  set seen {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo pin]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_ports -quiet -of_objects $net -filter "direction == output"] ne ""} {
      return 1
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set next [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv|dlygate|mux2|IOPadOut)} [master_of $next]] && [passes $load]} {
        lappend todo [get_pins -of_objects $next -filter "direction == output"]
      }
    }
  }
  return 0
}

# Clocks of the registers, clock gates and SRAMs that an output pin reaches
# through combinational logic alone. The cones are walked without recursion,
# and each output pin's clocks are kept for the next register.
set reach_memo {}
proc reached_clocks {start} {
  global reach_memo
  set stack [list $start]
  set open {}
  while {[llength $stack] > 0} {
    set pin [lindex $stack end]
    set key [get_full_name $pin]
    if {[dict exists $reach_memo $key]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {![dict exists $open $key]} {
      set clocks {}
      set outputs {}
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {![passes $load]} {
            continue
          }
          set cell [get_cells -of_objects $load]
          if {[is_register $cell] || [is_clock_gate $cell] || [is_macro $cell]} {
            if {[get_property $load lib_pin_name] ni {CLK A_CLK A_BIST_CLK}} {
              lappend clocks {*}[clocks_of [clock_pin_of $cell]]
            }
          } elseif {![string match sg13g2_IOPad* [master_of $cell]]} {
            lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
      }
      dict set open $key [list $clocks $outputs]
      foreach output $outputs {
        set output_key [get_full_name $output]
        if {![dict exists $reach_memo $output_key] && ![dict exists $open $output_key]} {
          lappend stack $output
        }
      }
      continue
    }
    lassign [dict get $open $key] clocks outputs
    foreach output $outputs {
      set output_key [get_full_name $output]
      if {[dict exists $reach_memo $output_key]} {
        lappend clocks {*}[dict get $reach_memo $output_key]
      }
    }
    dict set reach_memo $key [lsort -unique $clocks]
    set stack [lrange $stack 0 end-1]
  }
  return [dict get $reach_memo [get_full_name $start]]
}

# Class 7: the register's RESET_B is among the pins that this reset's fall
# clears (its fan-out through buffers, inverters, the test mux and the AND
# cells), the register is of the reset's clock, and the clear has reached it
# before the capturing edge: the latest fall at RESET_B plus the pin's
# recovery time comes no later than the earliest arrival of the capturing
# edge at CLK less the setup uncertainty. The recovery time is the library's
# value for the rising RESET_B that the recovery check times. For a hold
# check the capturing edge is the launching one, one period earlier, which a
# clear launched at that edge never meets.
proc held_cleared {cell name delay} {
  set reset_pin [cell_pin $cell RESET_B]
  set key [get_full_name $reset_pin]
  if {![dict exists $::resets $name held $key] || ![dict exists $::recovery_required $key]} {
    return ""
  }
  if {[clocks_of [cell_pin $cell CLK]] ne [dict get $::resets $name clock]} {
    return ""
  }
  set required [dict get $::recovery_required $key]
  if {$delay eq "min"} {
    set clock [get_clocks [dict get $::resets $name clock]]
    set required [expr {$required - [get_property $clock period]}]
  }
  set margin [expr {$required - [get_property $reset_pin arrival_max_fall]}]
  if {$margin >= 0} {
    return $margin
  }
  return ""
}

proc reads_other_clock {cell} {
  set own [clocks_of [cell_pin $cell CLK]]
  foreach clock [reached_clocks [cell_pin $cell Q]] {
    if {$clock ni $own} {
      return 1
    }
  }
  return 0
}

# Input pins of registers, clock gates and SRAMs of other clocks that a
# register's Q reaches through combinational logic
proc other_clock_readers {cell} {
  set own [clocks_of [cell_pin $cell CLK]]
  set readers {}
  set seen {}
  set todo [list [cell_pin $cell Q]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set key [get_full_name $load]
      if {[dict exists $seen $key] || ![passes $load]} {
        continue
      }
      dict set seen $key 1
      set reader [get_cells -of_objects $load]
      if {[is_register $reader] || [is_clock_gate $reader] || [is_macro $reader]} {
        if {[get_property $load lib_pin_name] in {CLK A_CLK A_BIST_CLK}} {
          continue
        }
        foreach clock [clocks_of [clock_pin_of $reader]] {
          if {$clock ni $own} {
            lappend readers $key
            break
          }
        }
      } elseif {![string match sg13g2_IOPad* [master_of $reader]]} {
        lappend todo {*}[get_pins -of_objects $reader -filter "direction == output"]
      }
    }
  }
  return $readers
}

set class_names {1 sram-pin 2 gate-enable 3 output-port 4 other-domain 5 reset-register 6 data 7 held}

# Class, group, class 7 margin, and whether a class 7 register would
# otherwise be class 4
proc classify {endpoint name delay} {
  if {[get_property $endpoint is_port]} {
    return [list 3 port]
  }
  set cell [get_cells -of_objects $endpoint]
  if {[is_macro $cell]} {
    return [list 1 [clock_group [cell_pin $cell A_CLK]]]
  }
  if {[is_clock_gate $cell]} {
    return [list 2 [get_full_name $cell]]
  }
  if {![is_register $cell]} {
    return [list 5 [master_of $cell]]
  }
  set group [clock_group [cell_pin $cell CLK]]
  if {[drives_port $cell]} {
    return [list 3 $group]
  }
  set margin [held_cleared $cell $name $delay]
  if {$margin ne ""} {
    return [list 7 $group $margin [reads_other_clock $cell]]
  }
  if {[reads_other_clock $cell]} {
    return [list 4 $group]
  }
  if {![constant_pin [cell_pin $cell RESET_B]]} {
    return [list 5 $group]
  }
  return [list 6 $group]
}

# First stages of the listed set, by instance and pin
set listed_stages {}
foreach line $listed_lines {
  if {[lindex $line 0] eq "listed"} {
    dict set listed_stages "[lindex $line 1]/[lindex $line 2]" 1
  }
}

set counts {}
set misses {}
set dual {}
dict for {name reset} $resets {
  set register [dict get $reset register]
  set through [through_for $name]
  foreach delay {max min} {
    set check [dict get $check_of $delay]
    for {set class 1} {$class <= 7} {incr class} {
      dict set counts $name $check $class 0
    }

    # The paths are read before any other query, which would free them.
    set found {}
    foreach path [find_timing_paths -from [dict get $reset clock_pin] -through $through -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        lappend found [list [get_property $path endpoint] $slack [get_full_name [get_property $path startpoint]] \
                         [first_cleared $path $register]]
      }
    }
    foreach item $found {
      lassign $item endpoint slack start cleared
      lassign [classify $endpoint $name $delay] class group margin other_reader
      dict set counts $name $check $class [expr {[dict get $counts $name $check $class] + 1}]
      lappend misses [list $name $check $class [get_full_name $endpoint] $slack $group $start $cleared $margin]

      # A held register that another clock reads must be read there by
      # listed first stages alone, which the timed runs judge.
      if {$class == 7 && $other_reader == 1} {
        set cell [get_cells -of_objects $endpoint]
        set key [list $check [get_full_name $cell]]
        if {![dict exists $dual $key]} {
          set unlisted {}
          foreach reader [other_clock_readers $cell] {
            if {![dict exists $listed_stages $reader]} {
              lappend unlisted $reader
            }
          }
          dict set dual $key $unlisted
        }
      }
    }
  }
}

# ==============================================================================
# Exception slacks
# ==============================================================================

proc worst_slack {delay args} {
  set worst Inf
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc slack_text {value} {
  if {$value == Inf} {
    return "no path"
  }
  return [format %.3f $value]
}

set exception_report {}
foreach entry $exceptions {
  set head "[get_full_name [dict get $entry gate]] by [get_full_name [dict get $entry and]],\
    enable [dict get $entry enable_name], term [dict get $entry term_name]"
  if {[dict get $entry fault] ne ""} {
    lappend exception_report "  line [dict get $entry line]: $head NOT APPLIED: [dict get $entry fault]"
    lappend exception_report "    reason: [dict get $entry reason]"
    continue
  }
  set from [dict get $resets [dict get $entry reset] clock_pin]
  set gate_enable [cell_pin [dict get $entry gate] GATE]
  set through [through_for [dict get $entry reset]]
  set lines {}
  set term_misses 0
  foreach delay {max min} {
    set term [worst_slack $delay -from $from -through [dict get $entry term] -to $gate_enable]
    if {$term < 0} {
      incr term_misses
    }
    set enable [worst_slack $delay -from $from -through $through -through [dict get $entry enable_input] \
                  -to $gate_enable]
    set group Inf
    if {[llength [dict get $entry group_pins]] > 0} {
      set group [worst_slack $delay -from $from -through $through -to [dict get $entry group_pins]]
    }
    lappend lines [format "    %-5s term %8s   two-cycle: enable %8s, group %8s" [dict get $check_of $delay] \
      [slack_text $term] [slack_text $enable] [slack_text $group]]
    dict set entry slacks $delay [list $term $enable $group]
  }
  lappend exception_report "  line [dict get $entry line]: $head, reset [dict get $entry reset]"
  lappend exception_report "    group: [dict get $entry group_size]"
  lappend exception_report "    reason: [dict get $entry reason]"
  lappend exception_report {*}$lines

  # A term that misses its own check does not hold the gate closed.
  if {$term_misses > 0} {
    incr exception_faults
    lappend exception_report "    FAULT: the term path misses, so the group is not held closed"
  }
}

# ==============================================================================
# Paths from the core reset pad
# ==============================================================================

# A domain reset driver that is not a synchronizer second stage takes its D
# from logic behind a synchronizer that its pad clears as a timed input (the
# core reset unit). The pad's clear of that synchronizer must reach the D
# pins of the unit's other registers by the setup time of the first edge
# after the pad's input delay, and no earlier than the hold time of the edge
# before it. The pad is the test mux's test input.
set port_checks {}
set port_faults 0
dict for {name reset} $resets {
  if {[regexp {_sync\.stage2(\[\d+\])?\$} [reset_register_name $name]]} {
    continue
  }
  lassign [start_of [cell_pin [dict get $reset mux] A1]] type port
  if {$type ne "port"} {
    error "the test input of the $name reset mux is not an input port"
  }
  set stages {}
  set logic {}
  set unit [regsub {[^.]+$} [reset_register_name $name] ""]
  foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*" "$unit*"] {
    lassign [start_of [cell_pin $cell RESET_B]] type start
    if {$type eq "port" && [get_full_name $start] eq [get_full_name $port]} {
      lappend stages [cell_pin $cell Q]
    } else {
      lappend logic [cell_pin $cell D]
    }
  }
  if {[llength $stages] == 0} {
    error "[get_full_name $port] clears no register of $unit"
  }
  set expected_logic $::env(CLEAR_CORE_LOGIC_COUNT)
  if {[llength $logic] != $expected_logic} {
    error "found [llength $logic] registers of $unit behind its synchronizer, expected $expected_logic"
  }
  foreach delay {max min} {
    set slacks {}
    foreach path [find_timing_paths -from $port -through $stages -to $logic -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 1] {
      dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach pin $logic {
      set key [get_full_name $pin]
      set slack [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : Inf}]
      dict set port_checks $name $key $delay $slack
      if {$slack == Inf || $slack < 0} {
        incr port_faults
      }
    }
  }
  dict set port_checks $name port [get_full_name $port]
  dict set port_checks $name stages [llength $stages]
}

# ==============================================================================
# Listed set and counts
# ==============================================================================

set listed [open $::env(CLEAR_LISTED) w]
foreach line $listed_lines {
  puts $listed $line
}
set written {}
set held_count 0
set data_count 0
set clear_count 0
foreach miss [lsort -index 3 $misses] {
  lassign $miss name check class endpoint slack group start
  set domain [dict get $resets $name clock]
  set instance [regsub {/[^/]+$} $endpoint ""]
  if {$class == 7 || $class == 6} {
    if {[dict exists $written [list $class $instance $check]]} {
      continue
    }
    dict set written [list $class $instance $check] 1
    if {$class == 7} {
      incr held_count
      puts $listed "held $instance $domain [reset_register_name $name] $check"
    } else {
      incr data_count
      puts $listed "data $instance $domain $group $check"
    }
    continue
  }
  incr clear_count
  puts $listed "miss [dict get $class_names $class] $endpoint $domain $check slack [format %.3f $slack] from $start"
}
foreach line $second_lines {
  puts $listed $line
}
puts $listed "registers $register_count crossings $crossing_count listed $listed_count second [llength $second_lines]\
  clear $clear_count held $held_count data $data_count"
close $listed

set stream [open $::env(CLEAR_COUNTS) w]
dict for {name reset} $resets {
  foreach check {setup hold} {
    set row {}
    for {set class 1} {$class <= 7} {incr class} {
      lappend row [dict get $counts $name $check $class]
    }
    puts $stream "counts $corner $mode $name [dict get $reset clock] $check [join $row { }]"
  }
}
foreach miss [lsort -index 3 $misses] {
  lassign $miss name check class endpoint slack group start cleared
  puts $stream "endpoint $corner $mode $name $check $class [format %.3f $slack] $endpoint $group $cleared"
}
puts $stream "second $corner $mode [llength $second_lines]"
puts $stream "exceptions $corner $mode [llength $exceptions] faults $exception_faults"
dict for {name checks} $port_checks {
  set worst {max Inf min Inf}
  dict for {key value} $checks {
    if {[string match */D $key]} {
      foreach delay {max min} {
        dict set worst $delay [expr {min([dict get $worst $delay], [dict get $value $delay])}]
      }
    }
  }
  puts $stream "port $corner $mode [dict get $checks port] setup [slack_text [dict get $worst max]]\
    hold [slack_text [dict get $worst min]]"
}
puts $stream "port_faults $corner $mode $port_faults"
set dual_unlisted 0
foreach check {setup hold} {
  set registers 0
  set unlisted 0
  dict for {key readers} $dual {
    if {[lindex $key 0] eq $check} {
      incr registers
      if {[llength $readers] > 0} {
        incr unlisted
      }
    }
  }
  incr dual_unlisted $unlisted
  puts $stream "dual $corner $mode $check $registers unlisted $unlisted"
}
close $stream

# ==============================================================================
# Report
# ==============================================================================

set report [open $::env(CLEAR_OUT) w]
puts $report "Clear paths of the domain resets, corner $corner, mode $mode"
puts $report ""
puts $report "Netlist     $::env(CLEAR_NETLIST)"
puts $report "Parasitics  $::env(CLEAR_SPEF)"
puts $report "Mode file   $::env(CLEAR_SDC)"
puts $report "Exceptions  [expr {$exceptions_file eq {} ? {none} : $exceptions_file}]"
puts $report ""
puts $report "An endpoint is counted when a path from a domain reset register passes at"
puts $report "least one RESET_B->Q arc and misses its setup check at the edge after the"
puts $report "launch, or its hold check at the launching edge. Classes:"
puts $report "  1 SRAM pin"
puts $report "  2 clock gate enable"
puts $report "  3 output port, or a register that drives one through buffers and muxes"
puts $report "  4 register read by another clock through combinational logic"
puts $report "  5 other register with a reset"
puts $report "  6 register without a reset, read only in its own clock (FIFO word or pipeline data)"
puts $report "  7 register held cleared by this reset before the capturing edge"
puts $report "Class 7 takes precedence over classes 4 and 5, because a register held"
puts $report "cleared takes no D at that edge. The classes are tried in the order"
puts $report "1, 2, 3, 7, 4, 5, 6. Classes 1 to 5 must be zero."
puts $report ""
puts $report "Class 7 register: its RESET_B is reached at the low level from the reset"
puts $report "register's Q through buffers, inverters, the test mux and AND cells (nand2,"
puts $report "and2, or a mux2 that selects a tied-low A0), its clock is the reset's, and"
puts $report "  latest fall at RESET_B + recovery time of RESET_B"
puts $report "    <= earliest arrival of the capturing edge at CLK - setup uncertainty."
puts $report "The right side less the recovery time is the required time of the pin's"
puts $report "recovery check against the reset register, taken with clock reconvergence"
puts $report "credit off. The recovery time is the library's value for the rising RESET_B."
puts $report "For hold the capturing edge is the launching one, so no register is held."
puts $report ""
puts $report "Domain resets, with the RESET_B pins that each clears (behind an AND cell),"
puts $report "and those reached at the high level, which it does not clear"
puts $report [format "  %-9s %-50s %-9s %8s %6s %6s" reset register clock cleared and high]
dict for {name reset} $resets {
  puts $report [format "  %-9s %-50s %-9s %8d %6d %6d" $name [reset_register_name $name] [dict get $reset clock] \
    [dict size [dict get $reset held]] [dict get $reset behind_and] [dict get $reset high]]
}
puts $report ""

puts $report "Paths without a clear arc, worst slack (ns, context only)"
puts $report [format "  %-9s %9s %9s %9s %9s" reset setup recovery hold removal]
dict for {name reset} $resets {
  lassign [dict get $context $name max] setup recovery
  lassign [dict get $context $name min] hold removal
  puts $report [format "  %-9s %9s %9s %9s %9s" $name [slack_text $setup] [slack_text $recovery] \
    [slack_text $hold] [slack_text $removal]]
}
puts $report ""

puts $report "Exceptions"
if {[llength $exceptions] == 0} {
  puts $report "  none applied"
} else {
  foreach line $exception_report {
    puts $report $line
  }
}
puts $report ""

puts $report "TS-2 second stages: [llength $second_lines] of $second_subjects"
foreach line $second_report {
  puts $report $line
}
puts $report ""

dict for {name checks} $port_checks {
  puts $report "Paths from [dict get $checks port] through the clears of its synchronizer\
    ([dict get $checks stages] registers), slack (ns)"
  puts $report "with the port's input delays of the mode file: setup at the next edge, hold at the launching edge"
  puts $report [format "  %-55s %8s %8s" endpoint setup hold]
  dict for {key value} $checks {
    if {[string match */D $key]} {
      puts $report [format "  %-55s %8s %8s" $key [slack_text [dict get $value max]] [slack_text [dict get $value min]]]
    }
  }
}
puts $report "Paths from the pad missing or without a path: $port_faults"
puts $report ""

puts $report "Held registers that another clock reads, and readers there that are not listed first stages"
if {[dict size $dual] == 0} {
  puts $report "  none"
}
foreach key [lsort [dict keys $dual]] {
  lassign $key check register
  set readers [dict get $dual $key]
  if {[llength $readers] == 0} {
    puts $report [format "  %-5s %s: listed first stages only" $check $register]
  } else {
    puts $report [format "  %-5s %s: NOT LISTED %s" $check $register [join $readers { }]]
  }
}
puts $report ""

foreach check {setup hold} {
  puts $report "Endpoints missing $check through a clear arc, by reset and class"
  puts $report [format "  %-9s %-9s %6s %6s %6s %6s %6s %6s %6s %6s" reset clock 1 2 3 4 5 6 7 total]
  dict for {name reset} $resets {
    set row {}
    set total 0
    for {set class 1} {$class <= 7} {incr class} {
      set count [dict get $counts $name $check $class]
      lappend row $count
      incr total $count
    }
    puts $report [format "  %-9s %-9s %6d %6d %6d %6d %6d %6d %6d %6d" $name [dict get $reset clock] {*}$row $total]
  }
  puts $report ""
}

puts $report "Endpoints in classes 1 to 5, with the first register that the path clears"
set open_count 0
foreach miss [lsort -index 4 -real $misses] {
  lassign $miss name check class endpoint slack group start cleared
  if {$class > 5} {
    continue
  }
  incr open_count
  puts $report [format "  %-5s %-14s %-9s %8.3f %s (via %s)" $check [dict get $class_names $class] $name \
    $slack $endpoint $cleared]
}
if {$open_count == 0} {
  puts $report "  none"
}
puts $report ""

puts $report "Groups of classes 6 and 7 (endpoints, least clear margin of class 7 in ns)"
set groups {}
set margins {}
foreach miss $misses {
  lassign $miss name check class endpoint slack group start cleared margin
  if {$class > 5} {
    set key [list $check [dict get $class_names $class] $name $group]
    dict incr groups $key
    if {$margin ne ""} {
      dict set margins $key [expr {[dict exists $margins $key] ? min([dict get $margins $key], $margin) : $margin}]
    }
  }
}
if {[dict size $groups] == 0} {
  puts $report "  none"
}
foreach key [lsort [dict keys $groups]] {
  lassign $key check class_name name group
  set margin [expr {[dict exists $margins $key] ? [format %.3f [dict get $margins $key]] : "-"}]
  puts $report [format "  %-5s %-5s %-9s %5d %7s  %s" $check $class_name $name [dict get $groups $key] $margin $group]
}
puts $report ""

set summary "clear query $corner $mode: [llength $misses] endpoints through clear arcs, $open_count in classes 1 to 5,\
  [llength $second_lines] TS-2 second stages, $exception_faults exceptions with a fault,\
  $port_faults pad paths missing, $dual_unlisted held registers read by unlisted registers"
puts $report $summary
close $report
puts $summary
