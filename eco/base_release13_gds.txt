# Release 1.3's GDS layer by layer, written by make base-checksums
# gds_layers.py checksum build/flow/final/final.gds --output eco/base_release13_gds.txt
dbu        0.00025
top        bluebottle_mcf
# layer      records  sha256
1/0              260  1b8ed68a05d89563f068ba10adde90709562b6773774563b6c3825498346aeac
1/251            258  ba4e32c8c2b79cf13803e11ac4e08988f8ee39cf664c87b05475c899c4efa3d7
2/0             2630  a7782b232f45a61717259f9c4324d458484c39495cccc5c7f753a03b0801424c
3/251            258  bd258f7826e6f053707f956d63d0d553f670fb70dd2885815e40b1f3a1b4c8c9
7/0             2627  f006fd88c7fa01caa69e6f7c2818c95c7579a12447fa6acd4e08fc3e7b66724b
10/0            1079  874fd7fb79f29c68894fe901f29893ceb974a68293932ce0b37ba46334038883
11/0             724  f04f58b804593f8df024be8830aa29ba85e56302947c4b1b85b722702eafbcfc
12/0             263  668ae8f9eb48e2e19813585770c5cef6d8405f0c2118d4d6b1205e3082261363
13/0             263  9eed1f2bf7d5048ba440419865a07bbeb620ab29eed314630769ee73565aaaa5
16/0            1745  8b242fe374aa83b626d926863a4c8c3c6b2ad93219644d91405ba4ca4bc18c8a
17/0            3868  8b4961c6fa87c50e93b5b341eb103e5d53f49e64385f464453f065f68c4db349
18/0            8369  29facfbb47cb1fb19c77fa0b63fb18402960f4cf4f1c817978af9e79ec62228c
19/0          254283  6946267c61862b4740244c46ac93a18139910b0dbd40d2a3ce8893db9c31e9ff
19/251          1507  f43a3246ef02bf8c52f79e3afc9ea3658d7475336e49dedfb51f4b5a6b902449
20/0          923949  3ea93f30a0ac15965977afffc07671766420fe6ae3c158ed4e4468306abd04e8
20/251            33  ac82d92016398e203c44d1d37ffbe96c0e8c21b123a2ea41f6390b70ca5e2187
21/0          261865  6279720bb819cd6fab4fe3873b18a693d4062f67cf104f8589d9fe32f79d7f7c
25/0          357971  3654b96163ccfea829c05621177646d55b257ddc50b13223f04b2759bc299659
30/0          810917  c48740cecd017b6873d0d4629b4d69aeb0a518f72e572cf83b86cf96a59164c4
35/0          154748  510d5adb5c1908ae2976aa0dc70dd03ef828ea9fff9637e7be3bbe920c0417e7
40/0          387180  24c32dbb85920fb46537800b57f6aca04a8565efc3fde104375e18e67c443d2f
40/2             914  747670bc3ff3fb708bd1285e4b8cb84ecff9be5d9a109df2f2ddbfd6223e54f8
40/251           914  3779243ea341a7d7fb64e2972974101cef89144fe04a9c6dc523bbe710d7598c
45/0          114755  860af17f6d58f2b9fe938fc64d1a160f97c1b9875befd5a433851804c232a89a
50/0          297653  1ebffc8dbd374f516f80070aee2987a88bf21e9330cd9eedd7a3a0f027bacc6b
50/2             102  9a9dee10db4716fdfab80aa05181e5a3f10192ec63489e7798c248fc63e57323
50/251           102  14fe73cf72fe6224882122cf5a54bee7da8999de6688eb0c61c0d229caf27b11
55/0           61412  97bbabb321bf5047bc6fe28a5ad44afc76f955d725e56c801f6cddf5a6f81178
60/0          179472  4df8fbe5e19d4b5cf401a57bbb02027bb83224a1682137ea862173b64ebfda93
65/0           58351  73511b188623152d7342a96ccf63036dd049e9fba2631f6d35a57fa7bec68e7e
70/0           87864  0d7364b7b61eda48698bf836d4fa791cbfe624c67f1c2cc3dd47e95e31258983
70/2               2  59ee9a7209bfeec664972844cb5b183fb5ea86299a9a87a879bd0e4b0062290a
70/251            59  a898feef08e921ee0e01d507f4aa7b16191ad833a2880b3f9de10f9c6cd47309
88/0            3955  22d9de13f9e9676a349d2ccbf5d1c7e030a37a8a7084dce9fec3d4e94dde21bb
97/0              94  a7359fc655f7f7059e0bfa3f94710c3c1b636e822cf1d36116397ab7d46a7172
98/0              86  e22c1e15914ba81be360dcae21450f87e75f54a9a5c83d2d647076d4c13e1678
100/0            260  c05da40449e3e582ebba81c19681b77de71e9ccc5162348168bd77c36fb52485
235/0              1  876d2e25f98f3a96387a8c3e8aeac200214f7dc2461aae27b205140c7cbcf633
hierarchy     173642  8171eaff524895db93d860287e610809a5b638be706b4098244a531f33224013
