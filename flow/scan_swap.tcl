# Scan flops in place of the plain ones, before the power grid. The chains are stitched
# by location after the first global placement; until then each scan data input reads
# the flop's own data input, so shift captures as the functional mode does.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findITerm u_pad_scan_en/p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: scan_en pad drives no net"
}

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $pins D]
  incr swapped
}

# Register-level clock gates that synthesis tied off get the scan enable too, so that
# shift clocks every chain.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && $net eq $scan_enable} continue
  set tied 0
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net eq "NULL" || $tied} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan swap: $swapped flops, $opened clock gates on scan_en"

# hook for chain stitching after global placement
set scan_chains 4
