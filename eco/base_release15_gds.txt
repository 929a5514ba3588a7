# Release 1.5's GDS layer by layer, written by make base-checksums
# gds_layers.py checksum build/flow/final/final.gds --output eco/base_release15_gds.txt
dbu        0.00025
top        bluebottle_mcf
# layer      records  sha256
1/0              263  8535b89c54aa1ef72fd963ff77562fc3e652f009ca040fc795800a18e6e80446
1/251            260  519613dad1ecb0c7a5057bac6657dc3102e167283e4ede295ca165b989d79ca2
2/0             2660  1de1bb2a5f73cc2dff37cc4526494da993a49167a4d6f53aa44edb06c593f512
3/251            260  c7adfdcea954afb061319416feffe7bade80cc7aab64b117a46daef0c647228d
7/0             2697  f2668522342351bdbcf3234459dba0116a427b8f27e0e57f6191b30cf3c213ff
10/0            1082  a61321521d317237562de51fdd75a6721b340e49523b76bc7db1c8a3b952c873
11/0             712  bd056af9f94bbc792b0fb8685398440b150c1aa8a9137826d79c39021763f746
12/0             266  7f8cbcb823f23409fd22f6775f1eb018c8c940b2f19e8134cd14e282dae2e6c0
13/0             266  ef4af9195436bfefd1a71d7f791907a3e21fe33000daaa5b9a2124c8def11097
16/0            1757  46ecc02f39d299d0c1075ddb60869b25fe46d6276b9858daa16248ff5d266409
17/0            4021  639b1a9a7994a2f7bc51c5c02d788886535e0215e04d7ba8f0cdbe85319fa63f
18/0            8598  e14d6be44f645f8efb7c6fefefc0017cf71ff33dbad2f3c126a2ce06376ee95a
19/0          247547  10f658387a2e6628f7b0eaa631ef9e95c9b250b062514338e07095afe1b4fa0f
19/251          1501  64946110d64523dea02da74fbdf1ed413246e602f4c38c7680bb775fd5221413
20/0          903087  c878b1efa32aff3e3fca15b8d3e63842a433a90e17010a167212e6015466edf1
20/251            33  ac82d92016398e203c44d1d37ffbe96c0e8c21b123a2ea41f6390b70ca5e2187
21/0          255116  271cc5b3b6f934421f390c30851cbf6bb695acef6559632908647f58e762f5d1
25/0          350809  5cf58dda50ecc0a3446aa621f9725e28cbfb365ad6bb143e34d97a0a22200a81
30/0          805716  4d379086b0fa44617775666c04fb0458d7b2d70f9510bc9ce85540de3f003400
35/0          158850  5b3f8b0a55bc7cb3fc92df7494faf75805a5abdc645089346dee964767fb4ac3
40/0          411138  53e3485f1e4b87aa5e70d5f57847a7d1b40a985d33d53632d286073cdc7b92b6
40/2             914  747670bc3ff3fb708bd1285e4b8cb84ecff9be5d9a109df2f2ddbfd6223e54f8
40/251           914  3779243ea341a7d7fb64e2972974101cef89144fe04a9c6dc523bbe710d7598c
45/0          124270  b5fc16bd6968f8670df40f1a4dcacd6ff8ec29e3c269697831346a1f49b36240
50/0          333369  894e5d6f0e833f2f78c6ea3a8abac93a06a2b7375b18e01439a58c77d144597f
50/2             102  9a9dee10db4716fdfab80aa05181e5a3f10192ec63489e7798c248fc63e57323
50/251           102  14fe73cf72fe6224882122cf5a54bee7da8999de6688eb0c61c0d229caf27b11
55/0           69640  d133d78452f87dc98b5fc169507084875886a4f61dd9141d2a890b9801c8d495
60/0          204165  d0f5cfe81883cc0d6c545db5257466655a268eff27b98106c0ea51af1c25ff64
65/0           65582  78d3a244aad156993e83f9254d532cdf9b9b81bf5cc557e835ee80deac5893b3
70/0           99269  6bd04d5719f09777d6e3b242e98896426d38f12252066d5a1904ef6d5281873c
70/2               2  59ee9a7209bfeec664972844cb5b183fb5ea86299a9a87a879bd0e4b0062290a
70/251            59  a898feef08e921ee0e01d507f4aa7b16191ad833a2880b3f9de10f9c6cd47309
88/0            4100  b5031911d82e8cbb58efd885bc1202bc8b0c5ef75da3d178686254d277e29725
97/0              96  6ea76561ed12e763ee79db2a7b888a5016fc6636501622067b2a2b16bde2a08d
98/0              82  f2983bf29cb1745066f4f7fc73d26d906b40e016ebec0a9bc31313e2295f946d
100/0            262  5ecbbfc2f7b37a1f977c07f3db04caa8dc6607207d456372d1b74f357428f37d
235/0              1  876d2e25f98f3a96387a8c3e8aeac200214f7dc2461aae27b205140c7cbcf633
hierarchy     170193  ad25a24ec0519d229d2a0ee132a98a9c6c3ce74a58664e5a4ba0f43e3d92d5d8
