# ECO edits on the routed kf_pairing database. The frozen revision has none.
