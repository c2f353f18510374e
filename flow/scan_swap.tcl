source flow/load.tcl

read_libraries
read_db $build_dir/power.odb
set block [ord::get_db_block]
set db [ord::get_db]

# each plain flop becomes its scan twin with the same size and threshold;
# the scan pins are wired here for SE and at the stitch for SI
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> flop flavour]} continue
  set scan_master [$db findMaster [dict get $scan_flops $flop]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
check_supplies

# only the reset synchronizers may stay outside the chains
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[$master findMTerm CLK] eq "NULL"} continue
  if {[regexp {^SDFH|^ICG} [$master getName]]} continue
  if {[regexp {^u_(core|apb)_reset\.} [$inst getName]]} continue
  puts "flop without scan: [$inst getName] [$master getName]"
  incr plain
}
if {$plain} {
  fail "$plain flops have no scan twin"
}
puts "swapped $swapped flops for scan flops"

write_db $build_dir/scan.odb
