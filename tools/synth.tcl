# Skiffwake synthesis

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram $::env(SRAM_NAME)

# read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

# read the layers, so that wires are estimated from the process
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $sram_dir/lef/$sram.lef

# Bar the pads, or they are taken as buffers. The clock gates stay usable
# because the RTL instantiates them.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# keep registers by name and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# Gate register banks of four bits or more with the kit's integrated gate.
# Its test enable is tied low here and joined to scan_en at scan insertion.
# The registers that drive the readout and link output pads stay on the
# ungated tree, so that their clock arrives with the other port registers.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 \
  -except {u_core.u_readout.ro_data u_core.u_readout.ro_frame u_core.u_link_west.u_tx.tx_q u_core.u_link_east.u_tx.tx_q}

# read the design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL)
link_design
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Every register reset passes a mux that rst_n and test_mode reach, and an
# enable behind a reset that is untimed or under a path exception is never
# gated. So for synthesis alone rst_n loses its delay bound and, like the
# held test pins, is timed as a core-clock input.
unset_path_exceptions -from [get_ports -quiet rst_n]
set_input_delay 0.0 -clock clk_core [get_ports -quiet {rst_n test_mode scan_en}]

# build and report
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage > $::env(SYNTH_REPORT)
write_netlist $::env(SYNTH_NETLIST)

# hints on the clock gates for the equivalence check
write_hints $::env(SYNTH_STAGES)
