# Kermesite-CRIC sign-off: the specification's limits and the implementation's settings.
include = ["signoff/cric.limits.toml", "signoff/cric.common.toml"]

# The deck's extra rules take over 2 h on one core for the full chip (part 0 had not finished after 135 min
# in run pass-3), and a release of over 10,000 cells leaves them out. They run on their own in
# signoff/cric_extra.toml (make drc-extra).
[decks]
extra_rules = false
