# tsmon scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# The chains are stitched later, so each scan input loops back from its own flop for now.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm QN] connect $output
    [$scan findITerm SI] connect $output
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFF* $master] || [string match *DFF* $master]} {
    lappend kept $master
  }
}
puts "scan: $swapped flip-flops swapped for scan flops"
foreach master [lsort -unique $kept] {
  puts "scan: [llength [lsearch -all $kept $master]] $master kept (asynchronous reset)"
}
