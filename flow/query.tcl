# ------------------------------------------------------------------------------
# query.tcl    Design queries shared by the stages
# ------------------------------------------------------------------------------

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc pad_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $name has no pad"
}

# The net between a signal pad and the core logic
proc core_net_of_port {name} {
  set pad [pad_of_port $name]
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "pad [$pad getName] of $name has no core net"
}

proc instances_of {cell} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
