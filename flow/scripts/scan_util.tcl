# ------------------------------------------------------------------------
# scan_util.tcl
# Netlist queries shared by the scan scripts
# ------------------------------------------------------------------------

# ------------------------------------------------------------- hierarchy
# Instance paths of the given modules, read from the hierarchical netlist
# that synthesis wrote. The front end uniquifies module names
# (wme_sync$wme_ahb.u_sync), so the part before the first $ is compared.
proc module_instance_paths { netlist top modules } {
  set file [open $netlist r]
  set children [dict create]
  set module ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*module\s+\\?(\S+)\s*\(} $line -> name] } {
      set module $name
      dict set children $module {}
    } elseif { $module ne "" &&
               [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type instance] } {
      dict lappend children $module [list $type $instance]
    }
  }
  close $file

  set paths {}
  set pending [list [list $top ""]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    foreach child [dict get $children $module] {
      lassign $child type instance
      if { ![dict exists $children $type] } {
        continue
      }
      set path "$prefix$instance"
      set base [lindex [split $type {$}] 0]
      if { [lsearch -exact $modules $base] >= 0 } {
        lappend paths $path
      }
      lappend pending [list $type "$path/"]
    }
  }
  return $paths
}

# Instance names in the database escape brackets; netlist paths do not.
proc plain_name { name } {
  return [string map {\\ ""} $name]
}

proc inside_paths { inst paths } {
  set name [plain_name [$inst getName]]
  foreach path $paths {
    if { [string first "$path/" $name] == 0 } {
      return $path
    }
  }
  return ""
}

# ---------------------------------------------------------------- tracing
proc is_buffer_or_inverter { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_clock_gate { master } {
  return [string match ICG* [$master getName]]
}

proc is_scan_flop { master } {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc single_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Port that clocks a register pin, through buffers, inverters and clock
# gates; empty when the clock comes from logic.
proc clock_source_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_clock_gate $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [is_buffer_or_inverter $master] } {
      set iterm [single_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Clock gate nearest a register pin, through buffers and inverters; empty
# when the pin's clock comes straight from a port.
proc nearest_clock_gate { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_clock_gate $master] } {
      return [$inst getName]
    } elseif { [is_buffer_or_inverter $master] } {
      set iterm [single_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Register whose output reaches this net through buffers and inverters
proc source_register { net } {
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      return $inst
    }
    if { ![is_buffer_or_inverter $master] } {
      return NULL
    }
    set net [[single_input $inst] getNet]
  }
  return NULL
}

# Registers feeding a net through the logic of one module instance; the
# reset gating of a synchronous reset sits between two stages.
proc cone_registers { net path } {
  set registers {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      lappend registers $inst
      continue
    }
    if { [inside_paths $inst [list $path]] eq "" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $registers
}

# A synchronizer's first stage: no register of its own instance feeds it
proc sync_first_stage { inst paths } {
  set path [inside_paths $inst $paths]
  if { $path eq "" } {
    return 0
  }
  foreach register [cone_registers [[$inst findITerm D] getNet] $path] {
    if { [inside_paths $register [list $path]] eq $path } {
      return 0
    }
  }
  return 1
}

proc scan_enable_net { block } {
  set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
  if { $port eq "NULL" } {
    error "no scan enable port $::env(SCAN_ENABLE_PORT)"
  }
  return [$port getNet]
}
