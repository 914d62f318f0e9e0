f4324c8d9d64f2f72d496173b2f3b4c867710f198464d70ef7d17f69c726aaca  build/flow/6_final.def
f0e763400386ab8635011648f52161711453b4e89fb82c225e8ad3dc10569190  build/flow/6_final.gds
