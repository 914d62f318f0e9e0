f86dd3780200eefc639363e4688211432844318bc296d2e6288ce4f66f186132  build/flow/6_final.def
fa6c597b93c7151ff336a19ae42baf9a37f37110cc6d02af8346ae3a89945ec3  build/flow/6_final.gds
