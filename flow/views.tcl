# slow, typical and fast corners; the SRAM has only its typical view, in all three
define_corners slow typical fast
set cell_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cell_views/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner typical $cell_views/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner fast $cell_views/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(PTU_SRAM_LIB)
read_liberty -corner typical $::env(PTU_SRAM_LIB)
read_liberty -corner fast $::env(PTU_SRAM_LIB)

# probe cells carry shapes on every metal and the lpflow cells serve other supplies
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
