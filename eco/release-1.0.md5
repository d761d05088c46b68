ab70720c2aeb3d0dc61e1835c3e864ee  build/dsm_tile/final.def
c250f63951cc4b27ffaed05da3eb66e7  build/dsm_tile/final.gds
de8c9b1c52e3782d480a3f4755b67725  build/dsm_top/final.def
b63a4a57b915555aa64a587aa5688831  build/dsm_top/final.gds
cb9a3217c72bb37e82b8131737827321  build/dsm_tile/final.spef
0c9cbdab34c701d5de8cd68a7f8a854e  build/dsm_top/final.spef
