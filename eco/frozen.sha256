# Checksums of the frozen sources of release 1.1 (RTL, flow scripts, constraints, design.json), written with
# 'git ls-files rtl flow constraints design.json | xargs sha256sum' at tag v1.1. make eco_design checks them.
397f2ad8127213aaa1c29d6c3bc48a85d2d9302b4a2782fded6631ede4d78912  constraints/aveiro_tsu.sdc
bd181e65c4c77370e01d19ea40b393462e7bd324b97c6b522fbb4ede18758f17  constraints/aveiro_tsu_test.sdc
9cc897b381dc8fe81f69c14eebc8f86751b17372adccf12f3e03f03ce87a3ce0  design.json
00f6710ee4be7682fb03642804a303c52d13fcbd9089eedce856538bef0cf81e  flow/abc_delay.script
001b6edccdc9d2bef729e2ddd31d3fad994ef8f5d975be09a40cc8f350bfd021  flow/checks.tcl
fcc1130f59498520952a17d73c1f4f220fe21f84ab1afc331a473c894d237eac  flow/clock_roots.tcl
3cbb356f7b51b5006aaae1d930c5a6af894920b1d50b07b2f15d4325c5093952  flow/cts.tcl
e0e4f95fbeac233884320014d8d65aec6564ba98f400ebd3a5f701aeec7bfcbc  flow/cts_repair.tcl
21c31472366b0ed731548b9aa8887e4a259fe1fc2179d2ac89e59745da1c9ebd  flow/droute.tcl
eb1cd2bd46e469dd5809dc2b1a1156ebf85394194b2039ccfe88da54f9cc3130  flow/eco.tcl
0694b56c0b6135eb5e3b07cf1499836e4405a425ed94f59ca504199fe01e57b7  flow/eco_parasitics.tcl
0817b9bb2cd0b906dcf50ab02757975ff3169d253d0eb2cfdca7191a5272ef31  flow/final.tcl
a1527f955f59b93128466c66ccbeba2de42802a2bd13ce3212bc59396d5b0f8e  flow/floorplan.py
222918196af021c7cba728ff7ae05254c55a564626391ea1128f4615d8ea82b0  flow/floorplan.toml
3a600bf8a1eb20f40aa0df72cca68dcd715a6ceed63fc3238ff4343efabc5a46  flow/gds.py
eabf172a06c57a534c8b383c8b9f095468178dd1a268a69985880d3b78de3e81  flow/gpl.tcl
b8d2684bb379b84f405e022d0820cdae790f9ac792fc0730ab0c4e186711fc57  flow/groute.tcl
21c55963b3e61edd203deec91f5f6d4b74933af2f4cbe8a00796ddea44e33cda  flow/hold_modes.tcl
448935c7c290594c7581bbe0418f3ca3b49d5223acc3c0b9530b7f68835684c6  flow/image_dump.py
eedc6aac7564501b49c93ec1e331863e4df771eec45fd58147cb39203d22a37d  flow/image_render.py
a1e9f06afca6884c14efd6fa5e38e2b078327b9a8ec072d3b8ad830a40623b62  flow/layout_dump.py
f30fee4a9a59c4f30f2d72829000f3b017e9fe06bac420a9e3b1b9fa56483c2e  flow/layout_render.py
882087abe8f350acc78005b8b9081eb08b4e3fc6cd3a2adb508efc6f731d1e9f  flow/pdn.tcl
4fe54407708464f7d706842fc4963cc06e52a265bf9d0fd573ae05430cc387e1  flow/place.tcl
28bd71acf246c80921ed84fb1a138d65aae44cab2ba847e8bd240c3e6e2ac148  flow/resize.tcl
b5bfb2c3863c4c60ff3637412e64ca31bbc3419cfc6c0764722b9913c7bc50fb  flow/rtl_files.py
975afa3abc6109c04e70e2665efe26d7d8f622468ac2de88add4b1a04bf3c219  flow/scan_common.py
223b3016b2a729c0637ef0f9e3893de067fcc7482d4ea0b439c50a35b1d298b6  flow/scan_order.py
b0757a2367b6849acf06efbef183ee557443810ad16a5d85cf6a62d5cfd3411c  flow/scan_replace.py
c3149476a9002d9a55f5cb47285fadb439c4d466d33e273654565a1a7b808e11  flow/scan_stitch.py
d6eda22efee0438846dd0395dc5fbfd1252d3ad55f5a36c6b1c192fb0c2ec1f8  flow/settings.tcl
f0e364d1ab91ec00aabeef66adc6feb4c51dcd8cd9cbdf8e663f895efdae2845  flow/spares.py
49532a3d3d59f103d0141dcf8cfbea008b734f4027ae2deae698b82bd814f8fc  flow/supply.tcl
4294ad34ce77d91daea5b727046bc2b75dd02ee8f7aa9f054f214bc16587408b  flow/synth.tcl
5806fe294e6b45673a746f649cbcf0285a9506b62396ab3f18671cf952fedf19  flow/views.tcl
1ee4e169fe872ab71fa8a9d6450bd93c3005fe514637407167b712a11a2547d6  flow/views_sdc.tcl
15bc050f356ec9ae80d32fdfde6410e70f1f0dbd0e22b0c90d0d58bf60b4906d  rtl/aveiro_tsu.sv
0643055f6a4292d86bd3071e1354efce57073bdc73a40e1636803fad93e3bb32  rtl/macros/fakeram_256x128.sv
ff95dd6873b7fa91c7b2bc19c256d00e087e530a5da684b939920005e98760d7  rtl/macros/fakeram_256x64.sv
dd02b76366aa581a58581c835115fdd79d8ffd32d77f8e853323a0468a107421  rtl/macros/fakeregfile_32x46.sv
7175c9afb32c2dbb4874edd36f2b9c61af7db8445bfe6e43dd410007e3607a81  rtl/tsu_clock_gate.sv
5479a0f3c6a6046890302cd2c532ef4146318f9c82284e31a2283c220491920a  rtl/tsu_clock_mux.sv
860b3f119e9f65ebc8e6dbfec436c08e134c441c06abfe1170bd44d968e0af80  rtl/tsu_completion.sv
8d1ed35373f8aac22a354bb89f429bf8d78c138219c4b9a9ab04588b8a2d2c6c  rtl/tsu_directory.sv
6e28d47b1ac85e2ee954ed65658fd6370f01961518cae8d105de0f6595bdd380  rtl/tsu_dram_fifo.sv
9444fa1d20ec1ca5ab54a14c2ec262ebe97f3f57dd249763f8e0f4843ce03863  rtl/tsu_fill.sv
75f4bb94a26068027b181a9db41b0b91db75f5c85a7c5395f1fb74cc7cd4f809  rtl/tsu_flash_out.sv
c8588baf471ae7ae4134ba0ea6a86e3973a94b5beba51e6eb0ec03859b3efbd4  rtl/tsu_hazard.sv
d4b2691e2710a6b9f33522ce05af48727f3f50bda8cd4a3e03d6f445e47a37c3  rtl/tsu_host_if.sv
e1ce7ac005a84d5817536d0a3b4878d2d3cee94dbcb52dfd7230f4bbc70f5c57  rtl/tsu_occ.sv
707393a689f33ae5feb480e92ddeccb44ef7097317f55207eea185f7cf28868a  rtl/tsu_read_count.sv
0c440b65302f470b8a0e02c2e4496cf838308719ad9f2983362dbab023795d82  rtl/tsu_read_tracker.sv
aaa2352feca511ea4b0a84b729acb495bb4cd12090a79d81542720307edead74  rtl/tsu_regfile_32x46.sv
f1ab0c3afeba2878dc255bd9882404c76ff3d68b331355ac539a13489469ea16  rtl/tsu_regs.sv
57ea61001954b8062a9e70fd841af291f787db7280a27ec90b368143d2bed5de  rtl/tsu_reloc.sv
40423d4319cfa0dce6d54a33b3bf444474c1e11f2fb37d64603bc008b9b54222  rtl/tsu_remap.sv
a1c9cd1d4f62443d81da99775ffed431f4d1391ddf175e2a4ac200a9f84e8484  rtl/tsu_reset_sync.sv
b1b0c4d490f409e2acc49ac7cfd8224d4730f4a1b10a11f75d6fece8e7068037  rtl/tsu_sram_256x128.sv
4b945c1badc773b58ff964982825a7da2b2e5aead200504a636ba226890b6d32  rtl/tsu_sram_256x64.sv
4be60b8f55e1c7a729be491871f0173d5eceff713a9c8254a271865b3fda307c  rtl/tsu_sync.sv
