set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop becomes the RVT scan flop of the same size. ASAP7's scan flop has the plain flop's
# D, CLK and QN, so each one is rebuilt under its own name on the same nets; SE joins scan_en and
# SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_R]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName] ([$inst getName])"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# Only DFFHQN has a scan twin: any other flop or latch left over would stay off the chains
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

