# Picture of a stage's layout, without the power grid so that the cells and routes show

source flow/settings.tcl
set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/$stage.def
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
