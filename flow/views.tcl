# netlists and the abstract of the final database
source [file dirname [info script]]/view_common.tcl

read_db $build_dir/$stage.odb

# netlists
# The logical netlist leaves out the fillers and decaps, which have no
# connections, and keeps the antenna diodes, which load their nets. The
# physical one has every cell and the supply connections, for LVS.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v

# abstract over the bounding box, which lef_outline.py cuts to the L
write_abstract_lef -bloat_occupied_layers $work_dir/${design}_rect.lef
