# the SRAM's 0.04 ns limit on its address and mask pins is met by no cell. SDC
# limits can't name pins, so the macro pins and every other net are held to 0.75 ns.
set_max_transition 0.75 [current_design]
