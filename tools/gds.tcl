# GDS merge

source flow/settings.tcl

# Stream the final database with the kit's cells
# The SRAM models have no layout in the kit, so their cells stay empty.
read_db $results_dir/final.odb
set cell_gds [lsort [glob $platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty {^fakeram} $results_dir/final.gds
puts "gds: wrote $results_dir/final.gds, [file size $results_dir/final.gds] bytes"
