# ------------------------------------------------------------------------------
# gate.tcl    Constraint, macro and supply checks of the placed design
# ------------------------------------------------------------------------------

source flow/open.tcl

# Every finding is one line "CHECK: TEXT". The last line lists the checks that
# ran, so a report cut short by an error is told apart from a clean one.
set report [open $::env(FLOW_OUT).rpt w]
puts $report "constraints $::env(FLOW_SDC)"
set checks {}

proc finding {check text} {
  puts $::report "$check: $text"
}

# ==============================================================================
# Constraints
# ==============================================================================

# Messages of reading the constraints, such as a name that matches nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL)|^(Warning|Error):} $line]} {
    finding sdc $line
  }
}
lappend checks sdc

# Unconstrained endpoints, unclocked registers, missing port delays, loops
# A port that a generated clock is defined on (the forwarded out_clk) carries
# the clock itself and no data, so it is taken off the lists of unconstrained
# endpoints and of outputs without a delay. Every other name stays a finding.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_property $source full_name]
    }
  }
}

# A register clock pin driven by a tie cell (a spare flop) is constant, not
# unclocked.
proc tied_pin {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc setup_finding {warning} {
  if {[regexp {^(There (?:are|is) \d+ (unconstrained endpoints?|output ports? missing set_output_delay|unclocked register/latch pins?)\.)(.*)$} \
         $warning -> head kind names]} {
    set left {}
    foreach name $names {
      if {$name ni $::clock_ports && ![tied_pin $name]} {
        lappend left $name
      }
    }
    if {[llength $left] == 0} {
      return
    }
    set warning "$kind: $left"
  }
  finding setup $warning
}

utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
set warning ""
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)} $line -> head]} {
    if {$warning ne ""} {
      setup_finding $warning
    }
    set warning $head
  } elseif {[string trim $line] ne ""} {
    append warning " [string trim $line]"
  }
}
if {$warning ne ""} {
  setup_finding $warning
}
lappend checks setup

# ==============================================================================
# Placement
# ==============================================================================

utl::redirectStringBegin
set failed [catch {check_placement -verbose} message]
set text [utl::redirectStringEnd]
if {$failed} {
  finding placement $message
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      finding placement [string trim $line]
    }
  }
}
lappend checks placement

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $core_site]
  if {$site ne "NULL"} {
    break
  }
}
set grid [$tech getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  finding macros "no macro found"
}

proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    finding macros "$name is not placed"
    continue
  }
  if {[$inst getOrient] ni $macro_orientations} {
    finding macros "$name has orientation [$inst getOrient], allowed $macro_orientations"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding macros "$name lies outside the core"
  }
  set dx [expr {[$box xMin] - [$core xMin]}]
  set dy [expr {[$box yMin] - [$core yMin]}]
  if {$dx % [$site getWidth] != 0 || $dy % [$site getHeight] != 0 ||
      [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    finding macros "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the site grid"
  }
  # Density limits leave room for cells, so only full blockages count.
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
        [boxes_overlap $box [$blockage getBBox]]} {
      finding macros "$name overlaps a placement blockage"
    }
  }
  foreach other $macros {
    if {[$other getId] > [$inst getId] && [$other isPlaced] && [boxes_overlap $box [$other getBBox]]} {
      finding macros "$name overlaps [$other getName]"
    }
  }
}
lappend checks macros

# ==============================================================================
# Supply
# ==============================================================================

# Core cells and macros take VDD and VSS. A pad ring cell takes the net named
# like its pin (vdd, vss, iovdd, iovss).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$master isPad]} {
      set expected [string toupper $pin]
    } else {
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      finding supply "[$inst getName]/$pin is not connected"
    } elseif {[$net getName] ne $expected} {
      finding supply "[$inst getName]/$pin is on [$net getName], not $expected"
    }
  }
}

# Each core supply net must reach every one of its pads and be in one piece.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    finding supply "net $net_name is missing"
    continue
  }
  set pads [instances_of $supply_pad_cells($net_name)]
  if {[llength $pads] == 0} {
    finding supply "net $net_name has no $supply_pad_cells($net_name) pad"
  }

  utl::redirectStringBegin
  set failed [catch {check_power_grid -net $net_name} message]
  set text [utl::redirectStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      finding supply $line
    }
  }
  if {$failed} {
    finding supply "check_power_grid -net $net_name: $message"
  }
}
lappend checks supply

puts $report "checks ran: $checks"
close $report
