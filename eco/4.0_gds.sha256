3142f607d51648fcfb98362eed5831bb097799d8d8dc270e562d61256823fb9c  build/flow/r40/layout/final.gds
