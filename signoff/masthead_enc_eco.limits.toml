# Limits of the block's functional ECO: exactly the block's own limits, included unchanged.
include = "signoff/masthead_enc.limits.toml"
