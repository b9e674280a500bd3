# Netlist of the final database for the kit's LVS deck, fill cells included

source flow/settings.tcl
read_db $build/final.odb
write_cdl -include_fillers -masters $::env(LVS_MASTERS) $build/final.cdl
