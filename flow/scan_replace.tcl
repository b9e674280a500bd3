# Scan flops: every flop swapped for its scan twin, before the grid is built

source flow/settings.tcl
source flow/load.tcl
# Constraints are read again once the flops are swapped, since they name the flops' pins.
open_stage macros 0

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable as it leaves its pad
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match u_pad_scan_en\[./\]* [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm p2c] getNet]
    }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
    error "scan: no net from the scan_en pad"
}

# Swap
# A twin has two more pins than its flop, so the instance is made anew under the same name and takes the same nets.
# Until the chains are stitched, each scan input holds the flop's own output, which keeps the shift path defined.
set swapped 0
foreach inst [$block getInsts] {
    set flop [[$inst getMaster] getName]
    if {![dict exists $scan_twins $flop]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $flop]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set left [llength [lmap inst [$block getInsts] {
    expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$left || !$swapped} {
    error "scan: $swapped flops swapped, $left left"
}
puts "scan: $swapped flops swapped for their scan twins"
save_stage scan_replace
