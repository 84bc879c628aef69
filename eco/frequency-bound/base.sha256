# final DEFs of release 1.4 (run 33), which the metal-only change starts from
d4207c8d419b61180b22959fc4b630c63f01fcd350b496679d83a00099bd09e6  akikiki/results/ihp-sg13g2/akikiki/base/6_final.def
eb81e69c02801cde56438f969620e31b3b899b5cd5369967f96a941c4c9cbe42  trellis/results/ihp-sg13g2/trellis/base/6_final.def
