read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# The supply straps would hide the cells, so only signal objects are drawn.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PNG)
