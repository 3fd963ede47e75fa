# The mutation and coverage checks of the grade on eleven of the twelve runs
# of the locked bench. Its credits run fails at 833 ps (tb/pending says why),
# and both checks need every run to pass, so under signoff/lahr_orb_1200.toml
# they are not judged at all. This configuration judges them on the other
# eleven runs, from a copy of design.json that signoff/eleven_runs.py writes
# (make function-eleven). The credits run is not replaced: it stays in
# design.json and fails there.
include = "signoff/lahr_orb_1200.limits.toml"
design = "build/ci/design_eleven_runs.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]
