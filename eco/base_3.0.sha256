fbb177bbc34fd0abb53bc88ee7de201bcfdaf95b6f197d7f916e6808bfa9f203  build/flow/6_final.def
ccc96d5315120d3db04c13eb376254cb4479bfc3c43123131f296cf27a30ed69  build/flow/6_final.gds
