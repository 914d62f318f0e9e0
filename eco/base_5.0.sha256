7a30357e7f3cb86b8bcb6173a54b4a0a928c3050047cdd22476b997b179d5f55  build/flow/6_final.def
3835d2c3094b8987ef4d40686a7c73c5d4429afd319074cbef08092fd79cdc86  build/flow/6_final.gds
