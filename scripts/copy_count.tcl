set report_file build/reports/copy_count.txt
if { [info exists ::env(DDRC_REPORT)] } {
  set report_file $::env(DDRC_REPORT)
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set lines {}
set failed 0

proc note {text} {
  global lines
  lappend lines $text
  puts $text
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

# Flip-flops and latches under one instance path. Clock gates hold a latch
# too, but they are not registers of the copy.
proc count_registers {block prefix} {
  set count 0
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] != 0 } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
      incr count
    }
  }
  return $count
}

# STAGES
# The synthesized netlist is linked here with its hierarchy, as the flow
# does. The placed and routed databases are read as they are.
set stages {}
foreach {stage variable} {synthesis DDRC_SYNTH_NETLIST placement DDRC_PLACED routing DDRC_ROUTED} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend stages $stage $::env($variable)
  }
}
if { [llength $stages] == 0 } {
  note "FAIL copy_count: no netlist or database named"
  incr failed
  finish
}

note [format "%-10s %10s %10s" stage u_copy_a u_copy_b]
set verdicts {}
foreach {stage path} $stages {
  if { ![file readable $path] } {
    lappend verdicts "FAIL after $stage: nothing at $path"
    incr failed
    continue
  }
  if { $stage eq "synthesis" } {
    read_lef [glob $lef_dir/asap7_tech_*.lef]
    foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef] $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeregfile_128x64.lef] {
      read_lef $lef
    }
    read_verilog $path
    link_design -hier ddrc
    set block [ord::get_db_block]
  } else {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
  }
  set count_a [count_registers $block u_copy_a/]
  set count_b [count_registers $block u_copy_b/]
  note [format "%-10s %10d %10d" $stage $count_a $count_b]
  if { $count_a > 0 && $count_a == $count_b } {
    lappend verdicts "PASS after $stage: both copies hold $count_a registers"
  } else {
    lappend verdicts "FAIL after $stage: u_copy_a holds $count_a registers, u_copy_b $count_b"
    incr failed
  }
}
note ""
foreach verdict $verdicts {
  note $verdict
}
finish
