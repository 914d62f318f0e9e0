50627672d63f5e50d33c14524a2e833e1508bd3eb351a1f81bc57074831c0350  build/flow/6_final.def
e73b917d0e4a02291995bf29318e8d13baf7e331ca68b0edde406d73cbf6860b  build/flow/6_final.gds
