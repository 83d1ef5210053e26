set design $::env(VT_DESIGN)
set limit $::env(VT_LIMIT)

# DESIGN
if {[file extension $design] == ".odb"} {
  read_db $design
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $design
  link_design $::env(VT_TOP)
}

# COUNT BY FLAVOUR
array set cells {R 0 L 0 SL 0}
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr cells($flavour)
  } else {
    lappend unknown $name
  }
}

set total [expr {$cells(R) + $cells(L) + $cells(SL)}]
puts [format "%-8s %8s %8s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set share [expr {$total > 0 ? 100.0 * $cells($flavour) / $total : 0.0}]
  puts [format "%-8s %8d %7.1f%%" $label $cells($flavour) $share]
}
puts [format "%-8s %8d" total $total]
puts "left out: $physical fill, tap and decap cells, $macros macros"

# VERDICT
if {[llength $unknown] > 0} {
  puts "VT SHARE FAIL: cells of no known flavour: [lsort -unique $unknown]"
  exit 1
}
if {$total == 0} {
  puts "VT SHARE FAIL: no standard cells in $design"
  exit 1
}
set share [expr {100.0 * $cells(SL) / $total}]
if {$share > $limit} {
  puts [format "VT SHARE FAIL: SLVT %.1f%% of cells, limit %s%%" $share $limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.1f%% of cells, limit %s%%" $share $limit]
