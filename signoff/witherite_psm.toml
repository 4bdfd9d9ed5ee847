# Revision C at 1.125 GHz: the locked limits, what every configuration
# shares, the layout revision and the speed grade.
include = ["signoff/witherite_psm.limits.toml", "signoff/witherite_psm.common.toml", "signoff/witherite_psm.two_port.toml",
           "signoff/witherite_psm.revision_c.toml", "signoff/witherite_psm.grade_1125.toml"]
design = "design.json"
