# Layout picture of a DEF: openroad -exit flow/picture.tcl, with PICTURE_DEF, PICTURE_LEFS and PICTURE_PNG set
set platform_dir $::env(PLATFORM_DIR)
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef fakeram_256x64.lef]
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture needs the GUI's renderer, which only runs inside gui::show.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
set commands [list \
    {gui::set_display_controls "Nets/*" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Layers/M8" visible false} \
    {gui::set_display_controls "Layers/M9" visible false} \
    {gui::fit} \
    [list save_image -resolution $resolution $::env(PICTURE_PNG)]]
gui::show [join $commands "; "] false
