include = ["signoff/chervil_ctp.limits.toml", "signoff/chervil_ctp.macros.toml"]
name = "chervil_ctp-extra-rules"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
odb = "$build/gds/chervil_ctp.odb"
gds = "$build/gds/chervil_ctp.gds"

[decks]
extra_rules = true
