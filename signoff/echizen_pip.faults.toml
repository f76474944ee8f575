# Faults of the project

# read error counts
[[fault]]
patch = "signoff/faults/sat254.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/wrap.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/wrap128.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/skipclears.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/restartzero.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/captureskip.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/captotal.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/noreset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "signoff/faults/planebeat.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/main_bit0.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/inset_bit6.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "signoff/faults/gfx_bit7.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/gfx_off.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/resp0.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/resp_any.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/nodrop.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "signoff/faults/beatlate.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "signoff/faults/beatnoreset.patch"
fails = "bench:run/test=resets"

# discarded-packet flag
[[fault]]
patch = "signoff/faults/discard_never.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_bit35.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_good.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_sticky.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_skipclears.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_noreset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "signoff/faults/discard_header.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_count0.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_early.patch"
fails = "bench:run/test=cfgsweep"

[[fault]]
patch = "signoff/faults/discard_missing.patch"
fails = "bench:run/test=cfgsweep"

# the mends of release 2.4, each undone
[[fault]]
patch = "signoff/faults/mark_ignored.patch"
fails = "bench:run/test=decoders"

[[fault]]
patch = "signoff/faults/entry_fresh.patch"
fails = "bench:run/test=seek"

[[fault]]
patch = "signoff/faults/window_bit0.patch"
fails = "bench:run/test=chroma"

[[fault]]
patch = "signoff/faults/copy_anytime.patch"
fails = "bench:run/test=resets"

# a core reset that the fabric side ignores
[[fault]]
patch = "signoff/faults/core_reset_ignored.patch"
fails = "bench:run/test=coresweep"

# the mends of the fetch ahead and the core-reset figures, each undone
[[fault]]
patch = "signoff/faults/skip_at_first_line.patch"
fails = "bench:run/test=decoders"

[[fault]]
patch = "signoff/faults/figures_kept_in_reset.patch"
fails = "bench:run/test=coresweep"

[[fault]]
patch = "signoff/faults/core_wait_full.patch"
fails = "bench:run/test=resets"
