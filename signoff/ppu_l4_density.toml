# The kit's density rules on the filled GDS, run on their own
# TopMetal2's global minimum fails here by design: the layer belongs to the
# chip, whose straps and fill bring it over the block (Integration notes).
include = ["signoff/ppu_l4.toml"]

[decks]
density = true
