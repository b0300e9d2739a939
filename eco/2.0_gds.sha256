6e1ca445bdc4b75abb896dbacf320da2282ce6eb9a5e8852398a18acf7b78b78  build/flow/r2/layout/final.gds
