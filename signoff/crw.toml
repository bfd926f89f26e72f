# ==============================================================================
# crw.toml : sign-off configuration of the coarse raster walker
# ==============================================================================

include = "signoff/crw.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Register file macros, simulated by the project's own models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = "tb/models/fakeregfile_64x64.v"

[[macro]]
name  = "fakeregfile_128x64"
model = "tb/models/fakeregfile_128x64.v"
