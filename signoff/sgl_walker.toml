# ==============================================================================
# sgl_walker.toml       Sign-off configuration of the top level
# ==============================================================================

include = "signoff/sgl_walker.limits.toml"
design  = "designs/sgl_walker.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.sv"]
