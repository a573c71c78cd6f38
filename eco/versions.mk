# Patches of versions 0x03 and 0x04, which the derivatives of the 1.2 GHz grade apply to copies of its tree

# Version 0x03 adds the input gap flag, the register below
V03_PATCHES := eco/version_03/model.patch eco/version_03/bench.patch eco/version_03/rtl.patch
V03_FLAG_REGISTER := u_core_control.input_gap

# Version 0x04, version 0x03 with its reset crossings mended, for the derivatives laid out from the RTL
V04_PATCHES := eco/version_04/model.patch eco/version_04/bench.patch eco/version_04/rtl.patch
V04_SYNCHRONIZER_FLOPS := 9

# cfg_clk_out may pass a pulse on the first two core_clk edges after cfg_rst_n falls, so the reset simulation judges it
# after them
V04_RESET_X_PLUSARGS := +clock_edges=2
