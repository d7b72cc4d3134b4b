# The ECO's paths are repaired to a wider setup margin than the rest of the top, because the repair's
# timer read up to 25 ps of setup apart from sign-off's on a block. Values in ps.
export ECO_SETUP_MARGIN ?= 30
export ECO_HOLD_MARGIN ?= 10
