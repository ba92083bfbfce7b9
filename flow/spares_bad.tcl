# -----------------------------------------------------------------------------
# spares_bad.tcl : planted faults that the spare census must catch
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set listing $flow_build/spares.txt
set reports $flow_build/reports
set stage $::env(SPARES_STAGE)

# The clean database must pass first.
check_spares $stage $listing $reports/spares_bad_clean.txt

set gate [$block findInst [spare_name 1 nand2 0]]
set flop [$block findInst [spare_name 1 flop 0]]
set logic_net [[[lindex [spare_logic_cells $block] 0] findITerm Y] getNet]
foreach inst [spare_logic_cells $block] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set logic_net [$output getNet]
        break
    }
}

# Each fault is planted, judged and taken back.
proc planted {name plant undo} {
    global caught missed
    uplevel #0 $plant
    set failed [catch {check_spares $::stage $::listing $::reports/spares_bad.txt} message]
    uplevel #0 $undo
    if {$failed} {
        puts "caught  $name: $message"
        lappend caught $name
    } else {
        puts "MISSED  $name"
        lappend missed $name
    }
}

set caught {}
set missed {}
lassign [$gate getLocation] x y
set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]

planted "spare gate moved by one site" {
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {$x + $site}] $y
    $gate setPlacementStatus FIRM
} {
    $gate setPlacementStatus PLACED
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
}

planted "spare gate resized" {
    $gate setDoNotTouch 0
    $gate swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
} {
    $gate swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
    $gate setDoNotTouch 1
}

planted "spare gate output on a logic net" {
    $gate setDoNotTouch 0
    [$gate findITerm Y] connect $logic_net
} {
    [$gate findITerm Y] disconnect
    $gate setDoNotTouch 1
}

set tie_net [$block findNet [spare_tie_net 1]]

planted "spare gate input on a logic net" {
    $gate setDoNotTouch 0
    $tie_net setDoNotTouch 0
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $logic_net
} {
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $tie_net
    $tie_net setDoNotTouch 1
    $gate setDoNotTouch 1
}

planted "spare flop D untied" {
    $flop setDoNotTouch 0
    $tie_net setDoNotTouch 0
    [$flop findITerm D] disconnect
} {
    [$flop findITerm D] connect $tie_net
    $tie_net setDoNotTouch 1
    $flop setDoNotTouch [expr {$stage ne "place"}]
}

planted "unlisted spare" {
    set extra [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] spare_999_inv_0]
} {
    odb::dbInst_destroy $extra
}

planted "spare gate removed" {
    $gate setDoNotTouch 0
    $tie_net setDoNotTouch 0
    odb::dbInst_destroy $gate
} {}

puts "spare census: [llength $caught] planted faults caught, [llength $missed] missed"
if {[llength $missed]} {
    error "the spare census missed: [join $missed {, }]"
}
