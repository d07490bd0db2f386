# The 160 MHz grade of the same die and build, at which the layout is closed.
include = ["signoff/chervil_ctp_160.limits.toml", "signoff/chervil_ctp.common.toml", "signoff/chervil_ctp.crossings.toml",
           "signoff/chervil_ctp.macros.toml"]
design = "design_160.json"   # design.json with clk_core at 6.25 ns, which the bench runs take

patience = 4                       # a 2.445 mm die: the decks run in tiles, and the extra rules
                                   # take over an hour on one core

[vars]
build = "build"                    # make signoff passes its BUILD

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_160.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_160.sdc", "constraints/shift.sdc"]
