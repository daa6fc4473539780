# ============================================================================
# floorplan.tcl
# Netlist, outline, macros, tracks, rows and pins
# ============================================================================
source [file join $::env(FLOW_DIR) scripts load.tcl]

read_lefs
read_libraries slow
read_verilog $build_dir/synth/$top.v
link_design $top
read_constraints

# Synthesis buffers out. Ties are shared out after global placement.
remove_buffers

# Scan flip-flops go in before the power grid, since scan_replace crashes
# once the grid is built
scan_replace

# Outline
source_level floorplan

# Tracks on the cell grid (0.48 um across, 0.42 um up) instead of the
# platform's, whose Metal1 to Metal5 tracks miss the cells' pins
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1's LEF pitch of 2.28 um is less than its width and spacing
# (1.64 + 1.64 um): wires on neighbouring tracks break spacing, and the
# global router counts 1.44 times the real capacity
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
source_level macros

# Rows: the kit has no tap cells, so its tap rule only cuts rows at macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source_level fences 0

# Pins
source_level pins
source_level port_registers 0
source_level sram_registers 0

# Reports
source $flow_dir/scripts/area.tcl
report_area $stage_dir/area.txt
save_stage
