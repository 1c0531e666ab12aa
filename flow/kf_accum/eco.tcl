# ECO edits on the routed kf_accum database. The frozen revision has none.
