# Flat sessions of the two-level block, shared by the flat timing and the
# clock report. Each level is read either from its netlist with the
# sign-off extraction of each corner, or from a database whose netlist and
# wires (estimated from placement) are written out first.
set script_dir [file dirname [info script]]
set corners {SS FF}

proc env_value {name {default ""}} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc newer {target sources} {
  if { ![file exists $target] } {
    return 0
  }
  foreach source $sources {
    if { [file mtime $source] > [file mtime $target] } {
      return 0
    }
  }
  return 1
}

# LEVELS
# Returns a dict with the netlist, the SPEF of each corner, a line on the
# parasitics and every file read, or an error text in the key error.
proc level_inputs {level prefix work} {
  global corners script_dir
  set database [env_value DDRC_${prefix}_DB]
  if { $database ne "" } {
    if { ![file readable $database] } {
      return [dict create error "no $level database at $database"]
    }
    set netlist $work/${level}_netlist.v
    set spef $work/${level}_estimated.spef
    set log $work/${level}_export.log
    if { ![newer $spef [list $database $script_dir/level_export.tcl]] } {
      file delete $spef
      set status [catch {
        exec env DDRC_DB=$database DDRC_NETLIST_OUT=$netlist DDRC_SPEF_OUT=$spef \
          openroad -exit -no_init -no_splash -threads [env_value DDRC_THREADS 4] $script_dir/level_export.tcl >& $log
      }]
      if { $status || ![file readable $spef] } {
        return [dict create error "the $level database $database could not be exported, see $log"]
      }
    }
    set result [dict create netlist $netlist files [list $netlist $spef] \
      parasitics "$level: netlist and wires estimated from placement of $database (no extraction)"]
    foreach corner $corners {
      dict set result spef $corner $spef
    }
    return $result
  }

  set netlist [env_value DDRC_${prefix}_NETLIST]
  set spef_dir [env_value DDRC_${prefix}_SPEF_DIR]
  if { $netlist eq "" || ![file readable $netlist] } {
    return [dict create error "no $level netlist at '$netlist'"]
  }

  # The flow's own extraction serves every corner where sign-off's is not at
  # hand, as in the copies of the checkout that the fault runs use.
  set flow_spef [env_value DDRC_${prefix}_SPEF]
  if { $flow_spef ne "" } {
    if { ![file readable $flow_spef] } {
      return [dict create error "no $level extraction at $flow_spef"]
    }
    set result [dict create netlist $netlist files [list $netlist $flow_spef] \
      parasitics "$level: netlist $netlist, flow extraction $flow_spef for every corner"]
    foreach corner $corners {
      dict set result spef $corner $flow_spef
    }
    return $result
  }

  set result [dict create netlist $netlist files [list $netlist] \
    parasitics "$level: netlist $netlist, sign-off extraction $spef_dir/{[join $corners ,]}.spef"]
  foreach corner $corners {
    set spef $spef_dir/$corner.spef
    if { ![file readable $spef] } {
      return [dict create error "no $level extraction at $spef"]
    }
    dict set result spef $corner $spef
    dict lappend result files $spef
  }
  return $result
}

# Both levels, or the first error.
proc flat_levels {work} {
  file mkdir $work
  set levels {}
  foreach {level prefix} {top TOP copy COPY} {
    set inputs [level_inputs $level $prefix $work]
    if { [dict exists $inputs error] } {
      return [dict create error [dict get $inputs error]]
    }
    dict set levels $level $inputs
  }
  return $levels
}

# SESSIONS
# A session is run again unless its data is complete and newer than every
# input, and it read the same files with the same clocks.
proc flat_session {levels mode corner work} {
  global script_dir
  set sdc constraints/ddrc_$mode.sdc
  set tree [env_value DDRC_TREE 1]
  set paths [env_value DDRC_FLAT_PATHS 1]
  set data $work/${mode}_$corner.data
  set log $work/${mode}_$corner.log
  set key [list $tree $paths $sdc [dict get $levels top netlist] [dict get $levels top spef $corner] \
    [dict get $levels copy netlist] [dict get $levels copy spef $corner]]
  set sources [concat [dict get $levels top files] [dict get $levels copy files] \
    [list $sdc $script_dir/flat_sta.tcl]]

  set fresh [newer $data $sources]
  if { $fresh } {
    set stream [open $data]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set fresh [expr { [lindex $lines 0] eq [list key {*}$key] && [lindex $lines end] eq "done" }]
  }
  if { !$fresh } {
    set stream [open $data w]
    puts $stream [list key {*}$key]
    close $stream
    catch {
      exec env DDRC_MODE=$mode DDRC_CORNER=$corner DDRC_SDC=$sdc DDRC_TREE=$tree DDRC_FLAT_PATHS=$paths \
        DDRC_FLAT_DATA=$data.session \
        DDRC_TOP_NETLIST=[dict get $levels top netlist] DDRC_TOP_SPEF=[dict get $levels top spef $corner] \
        DDRC_COPY_NETLIST=[dict get $levels copy netlist] DDRC_COPY_SPEF=[dict get $levels copy spef $corner] \
        sta -no_init -no_splash -threads [env_value DDRC_THREADS 4] -exit $script_dir/flat_sta.tcl >& $log
    }
    if { [file readable $data.session] } {
      set stream [open $data a]
      set session [open $data.session]
      puts -nonewline $stream [read $session]
      close $session
      close $stream
      file delete $data.session
    }
  }

  set stream [open $data]
  set lines [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  if { [lindex $lines end] ne "done" } {
    lappend lines [list error "the $mode session at $corner did not finish, see $log"]
  }
  return $lines
}
