# GDS of the final database, with the seal ring and metal fill

source flow/settings.tcl
read_db $build/final.odb

# The kit's SRAM layouts leave their bit-cell kit empty.
write_gds -tech $platform/sg13g2.lyt \
    -cells $::env(GDS_CELLS) \
    -allow_empty {RM_IHPSG13_1P_BITKIT_.*} \
    -seal $build/sealring.gds \
    -fill_config tools/fill.json \
    $build/${top}_metal.gds
