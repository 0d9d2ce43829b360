set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The scan twin has two pins more (SCD and SCE), so each flip-flop is rebuilt under its own
# name and rewired pin by pin. This must run before the power grid is built.
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue

    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend wiring [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $wiring {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan replace: $replaced flip-flops"
