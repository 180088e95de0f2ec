# Picture of the top's layout from its DEF, partitions as their abstract

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$memory.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(LAYOUT_DEF)

# Fillers hide the logic, and the power grid hides the signal wires.
save_image -width $::env(IMAGE_WIDTH) -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
