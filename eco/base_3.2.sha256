e47c4ffcf7943898dcfc899d38b8b1b9f317dc3df80e737f69d18d20caffd654  build/flow/6_final.def
f8712f7df72f796c238633e741f7300be86b0d74c3e2ad7cdd192ad9e9579b3f  build/flow/6_final.gds
