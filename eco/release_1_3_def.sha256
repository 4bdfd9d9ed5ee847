9904d5ef01b0a243ee9b89c672a81a259f46c756987add28fe6daba95ee5a714  build/flow/final/witherite_psm.def
