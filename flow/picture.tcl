# Picture of the placed chip, without the power grid so that the cells show

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/placed.def
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/placed.png
