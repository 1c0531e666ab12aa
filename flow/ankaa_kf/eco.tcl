# ECO edits on the routed ankaa_kf database. The frozen revision has none.
