set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SCAN FLOPS
# Each flop of the kit has a scan twin whose name adds an s (dfrtp to
# sdfrtp, edfxtp to sedfxtp). The twin takes the flop's name and nets; its
# scan enable goes to scan_en, and its scan data stays open until the
# chains are stitched after the first global placement.
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [regsub {__(e?)df} [$master getName] {__s\1df}]
  if {$scan_name eq [$master getName]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Scan: $replaced flops replaced by scan flops"
