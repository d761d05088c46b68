ab70720c2aeb3d0dc61e1835c3e864ee  build/dsm_tile/final.def
c250f63951cc4b27ffaed05da3eb66e7  build/dsm_tile/final.gds
de8c9b1c52e3782d480a3f4755b67725  build/dsm_top/final.def
b63a4a57b915555aa64a587aa5688831  build/dsm_top/final.gds
