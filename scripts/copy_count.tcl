set copy_master ddrc_copy
set instances {u_copy_a u_copy_b}
set report_file build/reports/copy_count.txt
if { [info exists ::env(DDRC_REPORT)] } {
  set report_file $::env(DDRC_REPORT)
}

set lines {}
set failed 0

proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc fail {text} {
  global failed
  note "FAIL $text"
  incr failed
}

proc finish {} {
  global lines report_file failed
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
  if { $failed > 0 } {
    puts "copy_count: $failed failed"
    exit 1
  }
  puts "copy_count: passed"
  exit 0
}

proc env_value {name} {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return ""
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Bus names of a list of bit names.
proc bus_names {names} {
  set buses {}
  foreach name $names {
    regsub {\[\d+\]$} $name "" bus
    dict set buses $bus 1
  }
  return [lsort [dict keys $buses]]
}

# The first few names of one list that the other lacks.
proc difference {left right} {
  set missing {}
  foreach name $left {
    if { $name ni $right } {
      lappend missing $name
    }
  }
  return $missing
}

# VIEWS
# The LEF and the three Liberty files must come from one views folder, name
# one cell, agree on its pins and be written from one database.
set views [env_value DDRC_COPY_VIEWS]
note "Views: $views"
set view_pins {}
set supplies {}
set lef_size {}
set lef $views/$copy_master.lef
if { ![file readable $lef] } {
  fail "no abstract at $lef"
} else {
  set text [read_file $lef]
  set macros [regexp -all -inline -line {^MACRO\s+(\S+)} $text]
  if { [llength $macros] != 2 || [lindex $macros 1] ne $copy_master } {
    fail "$lef holds the macros [join [dict values $macros] {, }], not $copy_master alone"
  }
  regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height
  set lef_size [list $width $height]
  # Supply pins have no Liberty counterpart.
  set pin ""
  foreach line [split $text \n] {
    if { [regexp {^  PIN\s+(\S+)} $line -> pin] } {
      lappend view_pins $pin
    } elseif { [regexp {^\s+USE\s+(POWER|GROUND)\s*;} $line] && $pin ne "" } {
      lappend supplies $pin
    } elseif { [regexp {^  END\s} $line] } {
      set pin ""
    }
  }
  set view_pins [lsort [difference $view_pins $supplies]]
  note "  [file tail $lef]: $copy_master, $width x $height um, [llength $view_pins] pins"
}

foreach corner {ss tt ff} {
  set liberty $views/${copy_master}_$corner.lib
  if { ![file readable $liberty] } {
    fail "no Liberty view at $liberty"
    continue
  }
  set text [read_file $liberty]
  set cells [regexp -all -inline {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
  if { [llength $cells] != 2 || [lindex $cells 1] ne $copy_master } {
    fail "[file tail $liberty] holds the cells [join [dict values $cells] {, }], not $copy_master alone"
    continue
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend pins $pin
  }
  set pins [lsort [difference $pins $supplies]]
  note "  [file tail $liberty]: $copy_master, [llength $pins] pins"
  if { $pins ne $view_pins } {
    fail "[file tail $liberty] and the LEF disagree on pins, for example [lindex [concat [difference $pins $view_pins] [difference $view_pins $pins]] 0]"
  }
}

set manifest $views/manifest.txt
if { ![file readable $manifest] } {
  fail "no manifest at $manifest"
} else {
  set sources {}
  foreach line [split [read_file $manifest] \n] {
    set file [lindex $line 0]
    if { $file eq "$copy_master.lef" || [regexp "^${copy_master}_(ss|tt|ff)\\.lib\$" $file] } {
      dict set sources $file [string trimright [lindex $line 1] ,]
    }
  }
  set databases [lsort -unique [dict values $sources]]
  if { [dict size $sources] != 4 || [llength $databases] != 1 } {
    fail "the manifest names [dict size $sources] of the four views, from [llength $databases] databases"
  } else {
    note "  all four written from [lindex $databases 0]"
  }
}
note ""

# INSTANCES IN THE TOP
# The synthesized netlist must instantiate the abstract twice and define no
# module of that name, which would put a copy's logic into the top itself.
set top_synth [env_value DDRC_TOP_SYNTH_NETLIST]
if { $top_synth ne "" } {
  if { ![file readable $top_synth] } {
    fail "after synthesis: no top netlist at $top_synth"
  } else {
    set text [read_file $top_synth]
    if { [regexp -line "^\\s*module\\s+\\\\?$copy_master\\M" $text] } {
      fail "after synthesis: the top netlist defines a module $copy_master of its own"
    }
    set buses [bus_names $view_pins]
    foreach instance $instances {
      if { ![regexp -indices -line "^\\s*(\\S+)\\s+$instance\\s*\\(" $text match master_range] } {
        fail "after synthesis: no instance $instance in $top_synth"
        continue
      }
      set master [string range $text {*}$master_range]
      set end [string first ";" $text [lindex $match 1]]
      set connections [string range $text [lindex $match 1] $end]
      if { $master ne $copy_master } {
        fail "after synthesis: $instance is an instance of $master, not $copy_master"
        continue
      }
      set used {}
      foreach {match pin} [regexp -all -inline {\.(\w+)\s*\(} $connections] {
        lappend used $pin
      }
      set unknown [difference $used $buses]
      if { [llength $unknown] > 0 } {
        fail "after synthesis: $instance connects [llength $unknown] pins that the views lack, for example [lindex $unknown 0]"
      } else {
        note "PASS after synthesis: $instance is an instance of $copy_master with [llength $used] of its [llength $buses] buses connected"
      }
    }
  }
}

# Placed and routed databases: one master for both instances, with the size
# and pins of the views' LEF. The flow reads the LEF without its M6
# obstruction, which changes neither.
foreach {stage variable} {placement DDRC_TOP_PLACED routing DDRC_TOP_ROUTED} {
  set path [env_value $variable]
  if { $path eq "" } {
    continue
  }
  if { ![file readable $path] } {
    fail "after $stage: no top database at $path"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set masters {}
  foreach instance $instances {
    set inst [$block findInst $instance]
    if { $inst eq "NULL" } {
      fail "after $stage: no instance $instance"
      continue
    }
    dict set masters $instance [$inst getMaster]
  }
  if { [dict size $masters] == 2 } {
    set master [dict get $masters u_copy_a]
    set dbu [$block getDbUnitsPerMicron]
    set size [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
    set pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        lappend pins [$mterm getName]
      }
    }
    set pins [lsort $pins]
    if { [dict get $masters u_copy_b] ne $master } {
      fail "after $stage: u_copy_a is an instance of [$master getName], u_copy_b of [[dict get $masters u_copy_b] getName]"
    } elseif { [$master getName] ne $copy_master } {
      fail "after $stage: both copies are instances of [$master getName], not $copy_master"
    } elseif { abs([lindex $size 0] - [lindex $lef_size 0]) > 0.001 || abs([lindex $size 1] - [lindex $lef_size 1]) > 0.001 } {
      fail "after $stage: $copy_master is [join $size { x }] um in the top, [join $lef_size { x }] um in the views"
    } elseif { $pins ne $view_pins } {
      fail "after $stage: the top's $copy_master and the views disagree on pins, for example [lindex [concat [difference $pins $view_pins] [difference $view_pins $pins]] 0]"
    } else {
      note "PASS after $stage: both copies are instances of the one $copy_master master (library [[$master getLib] getName]), size and pins as in the views"
    }
  }
  odb::dbDatabase_destroy $db
}
note ""

# REGISTERS OF THE COPY
# Flip-flops and latches by unit, from the copy's netlist or database at each
# stage. Clock gates hold a latch too, but they are not registers of the copy.
proc count_registers {path} {
  set counts {}
  set ports {}
  if { [file extension $path] eq ".odb" } {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    foreach inst [$block getInsts] {
      if { [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] } {
        set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
        dict incr counts $unit
      }
    }
    foreach bterm [$block getBTerms] {
      if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
        lappend ports [$bterm getName]
      }
    }
    set name [$block getName]
    odb::dbDatabase_destroy $db
    return [list $name $counts [bus_names $ports]]
  }
  set text [read_file $path]
  foreach {match name} [regexp -all -inline -line {^\s*(?:DFF|SDF|DHL|DLL)\S*\s+\\?(\S+)\s*\(} $text] {
    dict incr counts [lindex [split $name /] 0]
  }
  set name ""
  if { [regexp {(?:^|\n)\s*module\s+\\?(\S+)\s*\(([^;]*)\);} $text -> name header] } {
    foreach port [regexp -all -inline {[\w\[\]]+} $header] {
      lappend ports $port
    }
  }
  return [list $name $counts [bus_names $ports]]
}

set stages {}
foreach {stage variable} {synthesis DDRC_COPY_SYNTH_NETLIST placement DDRC_COPY_PLACED routing DDRC_COPY_ROUTED} {
  set path [env_value $variable]
  if { $path ne "" } {
    lappend stages $stage $path
  }
}
if { [llength $stages] == 0 } {
  fail "no netlist or database of the copy named"
  finish
}

set counted {}
foreach {stage path} $stages {
  if { ![file readable $path] } {
    fail "after $stage: nothing at $path"
    continue
  }
  lassign [count_registers $path] name counts ports
  if { $name ne $copy_master } {
    fail "after $stage: $path holds $name, not $copy_master"
    continue
  }
  if { [llength $view_pins] > 0 && $ports ne [bus_names $view_pins] } {
    fail "after $stage: the copy's ports and the views disagree, for example [lindex [concat [difference $ports [bus_names $view_pins]] [difference [bus_names $view_pins] $ports]] 0]"
  }
  dict set counted $stage $counts
}

set units {}
dict for {stage counts} $counted {
  set units [lsort -unique [concat $units [dict keys $counts]]]
}
note "Registers of $copy_master"
note ""
set header [format "  %-14s" unit]
dict for {stage counts} $counted {
  append header [format " %10s" $stage]
}
note $header
foreach unit [concat $units total] {
  set row [format "  %-14s" $unit]
  dict for {stage counts} $counted {
    if { $unit eq "total" } {
      set value [tcl::mathop::+ 0 {*}[dict values $counts]]
    } elseif { [dict exists $counts $unit] } {
      set value [dict get $counts $unit]
    } else {
      set value 0
    }
    append row [format " %10d" $value]
  }
  note $row
}
note ""

set reference ""
dict for {stage counts} $counted {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  if { $total == 0 } {
    fail "after $stage: the copy holds no register"
    continue
  }
  if { $reference eq "" } {
    set reference [list $stage $counts]
    note "PASS after $stage: the copy holds $total registers, so both instances hold $total"
    continue
  }
  lassign $reference first first_counts
  set changed {}
  foreach unit $units {
    set before [expr { [dict exists $first_counts $unit] ? [dict get $first_counts $unit] : 0 }]
    set after [expr { [dict exists $counts $unit] ? [dict get $counts $unit] : 0 }]
    if { $before != $after } {
      lappend changed "$unit $before to $after"
    }
  }
  if { [llength $changed] > 0 } {
    fail "after $stage: registers changed since $first: [join $changed {, }]"
  } else {
    note "PASS after $stage: the copy holds $total registers, as after $first"
  }
}
finish
