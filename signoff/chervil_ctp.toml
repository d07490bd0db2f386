# The 137.5 MHz grade. The layout is the one closed at 160 MHz (signoff/chervil_ctp_160.toml).
include = ["signoff/chervil_ctp.limits.toml", "signoff/chervil_ctp.common.toml", "signoff/chervil_ctp.crossings.toml",
           "signoff/chervil_ctp.macros.toml"]
design = "design.json"

patience = 4                       # a 2.445 mm die: the decks run in tiles, and the extra rules
                                   # take over an hour on one core

[vars]
build = "build"                    # make signoff passes its BUILD

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_137.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_137.sdc", "constraints/shift.sdc"]
