db3bc9afb2204afc1f83e78aa4fa8652e4d8027a3289f27fe514a269f034584c  build/flow/eco/layout/final.gds
