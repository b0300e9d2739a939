# Release 3.0's final layout under the kit's DRC deck with its extra rules,
# which a release run leaves out on a block of this size. Run with
# --only decks; patience multiplies the tools' time-outs, since the extra
# rules take over an hour on this die.
include = ["signoff/lodos_fex_3.0.toml"]
patience = 6
