dcac9a11688539c5b52c511dcf3583b1cf31f7640ad984716e6f9fc4e70ac333  build/flow/main/layout/final.gds
