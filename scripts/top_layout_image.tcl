# The partitions are drawn as outlines: their obstructions would cover the picture, so they
# are read from a copy of their LEF without them.
set platform $::env(FLOW_HOME)/platforms/asap7
set source [open $::env(PARTITION_LEF)]
set lef [read $source]
close $source
regsub -all {\n  OBS\n.*?\n  END\n} $lef "\n" outline
set outline_lef [file rootname $::env(IMAGE)].lef
set copy [open $outline_lef w]
puts -nonewline $copy $outline
close $copy

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $outline_lef
read_def $::env(DEF)

# Metal below the pins' layers and the supply nets are hidden, so that cells, partitions and
# pins show. Cells are drawn only where a row is at least one pixel tall, hence 0.27 um a pixel.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M6 M7}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Regions false}
save_image -resolution 0.27 {*}$options $::env(IMAGE)
