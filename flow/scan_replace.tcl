# The kit's scan_replace crashes on ASAP7, so each DFFHQN is swapped for the
# SDFH of the same drive here, and each DFFLQN for its SDFL. Flops with an
# asynchronous reset have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    error "no scan flop for $master_name"
  }

  # NETS OF THE OLD FLOP
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set parent [$inst getModule]
  odb::dbInst_destroy $inst

  # NEW FLOP UNDER THE SAME NAME
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $parent ne "NULL" && $parent ne [$block getTopModule] } {
    $parent addInst $scan_inst
  }
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties each ICG's SE low. Shift must clock every flop, so SE joins
# scan_en wherever it is still tied.
set joined 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net eq "NULL" } {
    $test_enable connect $scan_enable
    incr joined
    continue
  }
  set tied 0
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      set tied 1
    }
  }
  if { $tied } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
}

utl::info FLW 900 "Scan flops swapped: $swapped, clock gate test enables joined: $joined"
