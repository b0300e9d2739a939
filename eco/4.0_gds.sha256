0038fa3989d51dc79937b6a292d39c7be6b9f3bbea0b1d98da35ded5f83ad856  build/flow/r40/layout/final.gds
