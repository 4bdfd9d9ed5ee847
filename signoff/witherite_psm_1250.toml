# Revision C at 1.25 GHz: the locked limits, what every configuration
# shares, the layout revision and the speed grade.
include = ["signoff/witherite_psm.limits.toml", "signoff/witherite_psm.common.toml", "signoff/witherite_psm.two_port.toml",
           "signoff/witherite_psm.revision_c.toml", "signoff/witherite_psm.grade_1250.toml"]
name = "witherite_psm-1250"
design = "designs/witherite_psm_1250.json"
