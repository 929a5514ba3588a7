# Release 1.5's GDS layer by layer, written by make base-checksums
# gds_layers.py checksum build/flow/final/final.gds --output eco/base_release15_gds.txt
dbu        0.00025
top        bluebottle_mcf
# layer      records  sha256
1/0              265  b657aa5b70482beabb96b47210a0a85a7ea8d9be36657e6dd3d60c8bdd46bb13
1/251            262  02e6c379b5a4e6d57a7b50cd0fc2e6583f706a882490b8d3ea663d962460865a
2/0             2680  d1d84795ccebb28bc831e0b90bd86b5b349989648c631d63a56cde0e55bb6407
3/251            262  69ee1419b44832a235f9fbe28cf8b4412aa3c5311723e43a8f0fb4dd1d85cf31
7/0             2692  bc79036ee5d7fdf987befd360866dfa5d2ea81befe40e657b95f6e25e9c51490
10/0            1092  be93365713a501fef1dcddc756f8284c5f248c72193978d51c5ee0130ea345a9
11/0             721  e113d4d76b810031c6db4de9b0de5721c8bf977cd373ca4438d460d3b9425b31
12/0             268  efb1cd849209191dd44e3a04e369791867ebcfa165177de7713bcf739b83b070
13/0             268  072f056cc606c63812a79291fd28758487c44b117d3be2c77d60f4345c38bdb6
16/0            1766  0ed44f8b1793110fbff59d2fa7e0794b2bbde4ac732d9c9257aa9c0c93fc4533
17/0            3996  511e3cf85c63a71d6adeccd8cf90836f27cf717ab2021b115c43a2664b987f1f
18/0            8578  237657682c14e87737deedd3e8bdd9745d68874858304ff657bce562af2dc368
19/0          247546  f698158a63e1a9c0bfd44cba80a458f95fd7a0b7a951153491f3476591c08734
19/251          1519  06a7b7292e0222e6157f0bbca41e195a3a441e4efa10eab06c3b6f798c7bf7b8
20/0          903045  f6ce11fa6f8bf82e4d3af625667ea21011c98cc81fe6a1bc2825de1819b8b0ae
20/251            33  ac82d92016398e203c44d1d37ffbe96c0e8c21b123a2ea41f6390b70ca5e2187
21/0          255098  c83d6f691896a42229b1991815ce0627e6a5bd7663ac599b2adb5e6cb7dd7188
25/0          350802  a40330a7558444dae3705b073011195f21025b67b750bf0969e114cfc59b2892
30/0          805693  c95eea2be25af3beed70bbe01b0eeeb074bbf43a2fd088f88d32628cc7905d20
35/0          158845  5ea5ef2b22d131d89ee2045cbbc73735fda2ccf395de98aa0b05e1773e73f310
40/0          411151  c3d405b8e9b6e9ac11a3ae2a151bd761add83a4b7e319efad35233521b7661f2
40/2             914  747670bc3ff3fb708bd1285e4b8cb84ecff9be5d9a109df2f2ddbfd6223e54f8
40/251           914  3779243ea341a7d7fb64e2972974101cef89144fe04a9c6dc523bbe710d7598c
45/0          124279  5482bb7f48e330c869fc125fc8a7bb7be71e58b24052f4c61f1986d4bb84ec8b
50/0          333362  2d9d14fcc6f57015f2e2463ac4589cefc203822cf75ce13c11d03665607e3cc2
50/2             102  9a9dee10db4716fdfab80aa05181e5a3f10192ec63489e7798c248fc63e57323
50/251           102  14fe73cf72fe6224882122cf5a54bee7da8999de6688eb0c61c0d229caf27b11
55/0           69630  36752195659544178e5512f2cfb58e738e8ded66e297a4b741fe0467c27baf6c
60/0          204147  4a3d2cf97b7271b7f58901a772de87abaf5122f86baecea0d1ea16fcb625bf6c
65/0           65582  f402bb358cb95ac2e049efd7d940998a4497f22d32dea6d9e05ce65218fa5b23
70/0           99269  7fd2a5b374157fe82aa7f198514cba7c55e2e566c1420e13de8b353e594789eb
70/2               2  59ee9a7209bfeec664972844cb5b183fb5ea86299a9a87a879bd0e4b0062290a
70/251            59  a898feef08e921ee0e01d507f4aa7b16191ad833a2880b3f9de10f9c6cd47309
88/0            4075  920d87848314c8d84eb8ed77372539938d4db3fed033bc3caf8985c72d8896d2
97/0              94  1edfdfb5f5bc2976f46c697fae1a333dc305bb3989700ff4c81758ca8f78963f
98/0              86  ea80c18087a8ac087c6b6134c407449e310a2172ef76438bcbe2aa3a51111c32
100/0            264  855d86bcbcd5697a06a2048b26cd62a7a87972e6838f0d9aac1aeca7357d9c9e
235/0              1  876d2e25f98f3a96387a8c3e8aeac200214f7dc2461aae27b205140c7cbcf633
hierarchy     170194  4d9905fa9b457c0ce64ed8915b949557663277792b491772c15f3520b03272cb
