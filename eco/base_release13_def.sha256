# Release 1.3's finished DEF, written by make base-checksums
ed27de7ac7de728285768e08db571596cead557fdab3ed32e9a7cd0c5854a042  6_final.def
