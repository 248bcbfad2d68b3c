source flow/settings.tcl
source flow/libraries.tcl
read_def $::env(DEF)
# The M8 supply straps would cover the whole picture, so that layer is left out.
save_image -width 800 -display_option {Layers/M8 false} $::env(PICTURE)
