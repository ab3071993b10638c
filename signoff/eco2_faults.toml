# Planted faults for the sign-off of release 1.4's top

# Release 1.3's faults of the verdict former's full-correction term, on release 1.4's patched copy (flow/eco2.mk
# writes them from tests/faults/meco1_*.patch)
[[fault]]
patch = "build/eco2/faults/meco1_count0_dropped.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "build/eco2/faults/meco1_count1_dropped.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "build/eco2/faults/meco1_count0_at_two.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "build/eco2/faults/meco1_count1_at_two.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "build/eco2/faults/meco1_lost_replay.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "build/eco2/faults/meco1_lost_entry.patch"
fails = "bench:run/test=errors"

# Release 1.2's count-log faults, planted in rtl/ and carried into the patched copy. Each moves the cycle in which a
# LOG read goes to the SRAM by one, and only the run that holds the LOG reads can catch it.
[[fault]]
patch = "tests/faults/log_read_late.patch"
build = "make eco2-sources"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/log_read_early.patch"
build = "make eco2-sources"
fails = "bench:run/test=ahb"

# Release 1.4's faults of the register handshake: each lets a reset of one side change what the other side is still
# sampling, or drop a request that the core may still answer.
[[fault]]
patch = "tests/faults/eco2_write_data_hresetn.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/eco2_address_hresetn.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/eco2_read_data_core_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/eco2_launched_hresetn.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/eco2_request_hresetn.patch"
fails = "bench:run/test=resets"
