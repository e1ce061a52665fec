# Picture of a placed or routed DEF, for run records:
# PICTURE_DEF=layout.def PICTURE_OUT=picture.png openroad -no_init -exit scripts/placement_picture.tcl

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 2.5 $::env(PICTURE_OUT)
