493e04baaba9ba54eebe03d9a908b665f8077e9a547fe4fdf5ce2b02bfe1ef9c  build/lahr_orb/final/lahr_orb.def
