# Skiffwake-PUR sign-off

include = ["signoff/skiffwake.limits.toml", "signoff/skiffwake_chip.toml"]
design = "design.json"

[files]
synth = "build/skiffwake/synth.v"
odb = "build/skiffwake/final.odb"
gds = "build/skiffwake/final.gds"

# Test mode, kept off the netlists because the stitched chains drive the transmit pads there
[[extra_bench]]
top = "skiffwake_tb"
files = ["tb/skiffwake_tb_pkg.sv", "tb/adc_driver.sv",
         "tb/link_port.sv", "tb/readout_receiver.sv",
         "tb/spi_master.sv", "tb/skiffwake_tb.sv"]
plusargs = ["+test=testmode"]

# Power from the workload run, fed at the four core supply pads of each rail,
# on the end of each feed strap over its pad
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2", 1481.0, 305.0], ["TopMetal2", 305.0, 1921.0],
               ["TopMetal2", 2665.0, 1859.0], ["TopMetal2", 641.0, 2665.0]]
sources.VSS = [["TopMetal1", 1562.0, 314.5], ["TopMetal2", 314.5, 2011.0],
               ["TopMetal2", 2655.5, 2274.0], ["TopMetal1", 763.0, 2655.5]]

# The extra rules take over an hour on this 3 mm die; a release run leaves
# them out at this size too, and they stay listed as not run.
[decks]
extra_rules = false

# Release 1.3 keeps the pads, pins and outline of release 1.2, so that the
# package, the bond plan and the module's assembly stay as they are. The start
# layout is release 1.2 rebuilt from its commit by make start.
[frozen]
start = "build/start/release-1.2/build/skiffwake/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new base layers for the charge-sharing change, with the package and bond plan of release 1.2 and 1.2.1"
