fb1eed6219c3a9fa2054b32206d0fe4cca443bf63edb3e44a2c8e51771d1306a  build/flow/6_final.def
26f9211bde124f1aa4cc21cc61a6d6a79f4e1bde2bc0d63988fe7fa0accfc010  build/flow/6_final.gds
