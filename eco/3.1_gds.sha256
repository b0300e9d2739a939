1797114c6848a226386bd0ec67ac71b37ebf02c33cf49201a90b604d7fbd6975  build/flow/r31/layout/final.gds
