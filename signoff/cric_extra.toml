# Kermesite-CRIC: the kit's DRC deck with its extra rules, run alone (make drc-extra), since they take hours
# on the full chip. Same limits and settings as signoff/cric.toml otherwise.
include = ["signoff/cric.limits.toml", "signoff/cric.common.toml"]
name = "cric"
