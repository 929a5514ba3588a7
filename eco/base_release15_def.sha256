# Release 1.5's finished DEF, written by make base-checksums
cf3d3d30bb96fb38760444f55549a5fb49c63da2fd4b67f03969ee906e6de8b5  6_final.def
