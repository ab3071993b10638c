# Planted faults of the rewrite rule of release 1.3, for the sign-off of both levels after the metal-only change

# Each fault breaks the full-correction term of the verdict former in the patched RTL. The first four drop one
# compare or move it to 2, which shows in graded verdicts at thresholds 4 to 7. The last two carry the term into the
# lost leg, which only the errors run's rounds reach: there the lost verdicts of a refused pair and of cut pairs are
# formed while the decoder's counts still hold a codeword at 3.
[[fault]]
patch = "tests/faults/meco1_count0_dropped.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/meco1_count1_dropped.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/meco1_count0_at_two.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/meco1_count1_at_two.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/meco1_lost_replay.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/meco1_lost_entry.patch"
fails = "bench:run/test=errors"
