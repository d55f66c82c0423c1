# ------------------------------------------------------------------------------
# listed.tcl    First synchronizer stages found by their crossing
# ------------------------------------------------------------------------------

foreach file $::env(LISTED_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(LISTED_NETLIST)
link_design $::env(LISTED_TOP)
set ::clock_tree_built 1
read_sdc $::env(LISTED_SDC)
set_propagated_clock [all_clocks]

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
    set master [get_property $cell ref_name]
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

# An input port is asynchronous to a register when the constraints time no
# hold or removal path between them. link_rst_n and ring_rst_n carry only a
# maximum delay, while core_rst_n is timed against core_clk both ways.
proc timed_from_port {port pin} {
  set paths [find_timing_paths -from $port -to $pin -path_delay min]
  return [expr {[llength $paths] > 0}]
}

# Crossing endpoints
set out [open $::env(LISTED_OUT) w]
set registers 0
set crossings 0
set listed 0
foreach cell [get_cells *] {
  if {![regexp {^sg13g2_s?dfr} [get_property $cell ref_name]]} {
    continue
  }
  incr registers
  set own [clocks_of [get_pins -of_objects $cell -filter "name == CLK"]]
  foreach pin_name {D RESET_B} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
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
      if {[regexp {^sg13g2_s?dfr} [get_property $source ref_name]]} {
        set theirs [clocks_of [get_pins -of_objects $source -filter "name == CLK"]]
        if {$theirs ne "" && $own ne "" && $theirs ne $own} {
          set kind "register [get_full_name $source] ($theirs)"
        }
      }
    }
    if {$kind eq ""} {
      continue
    }
    incr crossings
    set name [get_full_name $cell]
    if {[regexp {_sync\.stage1(\[\d+\])?\$} $name]} {
      incr listed
      puts $out "listed $name $pin_name $own from $kind"
    } else {
      puts $out "crossing $name $pin_name $own from $kind"
    }
  }
}

# Second stages of the link and ring reset synchronizers. The pad clears the
# first stage at once, so the second stage is the first to sample the
# assertion, at any phase of its clock.
set second 0
foreach cell [get_cells -quiet *_reset.u_sync.stage1*] {
  set q [get_pins -of_objects $cell -filter "name == Q"]
  set reset [get_pins -of_objects $cell -filter "name == RESET_B"]
  lassign [start_of $reset] type start
  if {$type ne "port" || [timed_from_port $start $reset]} {
    continue
  }
  foreach sink [get_cells -quiet [string map {stage1 stage2} [get_full_name $cell]]] {
    lassign [start_of [get_pins -of_objects $sink -filter "name == D"]] type driver
    if {$type eq "pin" && $driver eq $q} {
      incr second
      puts $out "miss TS-2 [get_full_name $sink] D [clocks_of [get_pins -of_objects $sink -filter "name == CLK"]] from [get_full_name $cell] cleared by [get_full_name $start]"
    }
  }
}

# Setup through the clear arcs. The timer leaves these arcs out by default, so
# a reset register's clear and the logic behind the cleared flops are timed
# here to the next edge, with the extraction of the final layout.
read_spef $::env(LISTED_SPEF)
set sta_preset_clear_arcs_enabled 1
set misses 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set name [regsub {/[^/]+$} $endpoint ""]
  incr misses
  puts $out "miss TS-1 $name $endpoint slack [format %.3f [get_property $path slack]] from [get_full_name [get_property $path startpoint]]"
}
puts $out "registers $registers crossings $crossings listed $listed second $second clear $misses"
close $out
puts "listed: $registers registers, $crossings crossing endpoints, $listed synchronizer first stages,\
  $second reset second stages, $misses endpoints missing setup through clear arcs"
