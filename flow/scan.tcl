source flow/load.tcl
read_checkpoint $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and Vt. Both have
# QN, so the function is kept with SE low. The instance keeps its name; the reset synchronizer flops have
# no scan twin and stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $name -> flop vt]} {
    if {[string match DFF* $name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster [dict get $flop_to_scan $flop]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops, kept $kept non-scan flops"

write_db $build_dir/3_scan.odb
