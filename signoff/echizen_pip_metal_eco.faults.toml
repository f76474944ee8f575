# Faults of the discarded-packet flag

# flag in the status packet
[[fault]]
patch = "signoff/faults/metal_eco/discard_never.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/metal_eco/discard_bit35.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/metal_eco/discard_good.patch"
fails = "bench:run/test=cfgsweep"

# flag held between packets
[[fault]]
patch = "signoff/faults/metal_eco/discard_sticky.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/metal_eco/discard_skipclears.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/metal_eco/discard_noreset.patch"
fails = "bench:run/test=resets"

# kinds of discard
[[fault]]
patch = "signoff/faults/metal_eco/discard_header.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/metal_eco/discard_count0.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/metal_eco/discard_early.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/metal_eco/discard_missing.patch"
fails = "bench:run/test=cfgsweep"
