# The kit's whole DRC on a full-size variant: the main rules, the extra rules
# and the density rules. The extra rules take over an hour at this size, so
# release runs use the main rules alone (signoff/fft-full-decks.toml).
include = ["signoff/fft-full.toml"]

[decks]
extra_rules = true
density = true
