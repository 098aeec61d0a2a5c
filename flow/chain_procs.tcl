# the clock port behind a clock pin, and whether a clock gate is on the way
proc clock_source {iterm} {
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gated 1
    }
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# The pin that takes the chain on from a scan output: a scan input or the
# chain's scan_out port, behind any buffers and inverters that repair put
# in. It is returned with the net it sits on.
proc chain_terminal {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set after [[[$iterm getInst] findITerm Y] getNet]
    if {$after ne "NULL"} {
      set found [chain_terminal $after]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
