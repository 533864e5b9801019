# Nets of the shorts that the ECO sign-off's LVS found in trial kit-6's GDS (signoff run
# signoff/slrx_eco.toml at 5be3ab5): each pair had one net routed by a held-net post-route pass
# and the other held, with 0 router markers. Both nets of each short lose their wires.
_20082_
_20111_
_21634_
_21676_
_09808_
_22238_
_19202_
_20328_
_20329_
