ed6166baae8fa1aa2e6e4aaf59a17310307a9de2897c17fb01031822af11d311  build/flow/r3/layout/final.gds
