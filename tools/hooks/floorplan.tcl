# laypnr lines the routing tracks up with the placement sites
align_tracks
