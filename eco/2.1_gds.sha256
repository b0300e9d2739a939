2ad9c2ca49322de58d9ab55339686e9f72ac41512c9ab01948ec8916299fc869  build/flow/r21/layout/final.gds
