# Revision E (derivative 1P) at 1.25 GHz: the locked limits, what every
# configuration shares, the layout revision and the speed grade.
include = ["signoff/witherite_psm_1p.limits.toml", "signoff/witherite_psm.common.toml",
           "signoff/witherite_psm.revision_e.toml", "signoff/witherite_psm.grade_1250.toml"]
name = "witherite_psm-1p-1250"
design = "designs/witherite_psm_1p_1250.json"
