8e5ec49e558027353472a36bdbcc881402550b14535c334a476e63cfe1b20f70  build/flow/6_final.def
d1bfbf67e99739b7a5988ccee5c790da182d9e233c2de8b463249f13741f4d0f  build/flow/6_final.gds
