# alcove_fpe ECO start manifest, written by scripts/release_manifest.py from release 1.1, commit e7f247c, run clean-8's build (eco/6_final.odb of the base flow and the hand-off GDS)
dbu 1000
instances 200615 d973a61ae882ec84ff535dcf0af54867ebe3ef2a5931e6c376e3ca7576faa5d5
status FIRM 1011
status PLACED 199604
master RM_IHPSG13_1P_1024x64_c2_bm_bist 2
master RM_IHPSG13_1P_256x64_c2_bm_bist 1
master RM_IHPSG13_1P_512x32_c2_bm_bist 2
master RM_IHPSG13_1P_512x64_c2_bm_bist 2
master bondpad_70x70 64
master sg13g2_Corner 4
master sg13g2_Filler1000 18
master sg13g2_Filler10000 55
master sg13g2_Filler200 18
master sg13g2_Filler2000 46
master sg13g2_Filler400 51
master sg13g2_Filler4000 12
master sg13g2_IOPadIOVdd 7
master sg13g2_IOPadIOVss 7
master sg13g2_IOPadIn 24
master sg13g2_IOPadOut16mA 12
master sg13g2_IOPadVdd 7
master sg13g2_IOPadVss 7
master sg13g2_a21o_1 261
master sg13g2_a21o_2 6
master sg13g2_a21oi_1 3343
master sg13g2_a21oi_2 141
master sg13g2_a221oi_1 530
master sg13g2_a22oi_1 1500
master sg13g2_and2_1 199
master sg13g2_and2_2 27
master sg13g2_and3_2 58
master sg13g2_and4_1 45
master sg13g2_antennanp 1370
master sg13g2_buf_1 6474
master sg13g2_buf_16 1970
master sg13g2_buf_2 472
master sg13g2_buf_4 381
master sg13g2_buf_8 130
master sg13g2_dfrbpq_1 468
master sg13g2_dlygate4sd1_1 6
master sg13g2_dlygate4sd3_1 421
master sg13g2_fill_1 17797
master sg13g2_fill_2 16105
master sg13g2_fill_4 12856
master sg13g2_fill_8 93785
master sg13g2_inv_1 5268
master sg13g2_inv_2 566
master sg13g2_inv_4 158
master sg13g2_inv_8 6
master sg13g2_mux2_1 966
master sg13g2_mux2_2 15
master sg13g2_nand2_1 7599
master sg13g2_nand2_2 709
master sg13g2_nand2b_1 817
master sg13g2_nand2b_2 64
master sg13g2_nand3_1 1349
master sg13g2_nand3b_1 134
master sg13g2_nand4_1 442
master sg13g2_nor2_1 4990
master sg13g2_nor2_2 245
master sg13g2_nor2b_1 639
master sg13g2_nor2b_2 23
master sg13g2_nor3_1 578
master sg13g2_nor3_2 38
master sg13g2_nor4_1 226
master sg13g2_nor4_2 4
master sg13g2_o21ai_1 5237
master sg13g2_or2_1 89
master sg13g2_or3_1 5
master sg13g2_or4_1 3
master sg13g2_sdfrbpq_1 7983
master sg13g2_sdfrbpq_2 10
master sg13g2_slgcp_1 14
master sg13g2_tiehi 779
master sg13g2_tielo 205
master sg13g2_xnor2_1 1709
master sg13g2_xor2_1 1061
group ANTENNA_# 59 ed2ea864bc736ba7
group FILLER_#_# 140543 c4eab4de0f966def
group IO_BOND_u_pad_adc_data_# 14 75732342622d5285
group IO_BOND_u_pad_adc_dco 1 8f3247a794286e8e
group IO_BOND_u_pad_adc_frame 1 6bc692d59bcc727b
group IO_BOND_u_pad_clk 1 d2f19b845bcf9836
group IO_BOND_u_pad_iovdd_e# 3 c6566af96710f3ee
group IO_BOND_u_pad_iovdd_n# 2 024824cc1799311e
group IO_BOND_u_pad_iovdd_w# 2 c24fb97cda3361c8
group IO_BOND_u_pad_iovss_e# 3 fdf829e971f5f68b
group IO_BOND_u_pad_iovss_n# 2 faff95ddb17209b3
group IO_BOND_u_pad_iovss_w# 2 5fde629eea1f37e1
group IO_BOND_u_pad_irq 1 9dfdf79a174d226f
group IO_BOND_u_pad_res_clk 1 2850dcca7160851d
group IO_BOND_u_pad_res_data_# 8 d7a48e1c02a9d38e
group IO_BOND_u_pad_res_valid 1 37fa98095427539d
group IO_BOND_u_pad_rst_n 1 52a803e7b7dbff21
group IO_BOND_u_pad_scan_en 1 2876395b6ed39d8a
group IO_BOND_u_pad_spi_cs_n 1 3bc44231ee3a23c6
group IO_BOND_u_pad_spi_miso 1 de7cc865ff4ba106
group IO_BOND_u_pad_spi_mosi 1 248d1a8491768ea8
group IO_BOND_u_pad_spi_sclk 1 ab4e7969d5311562
group IO_BOND_u_pad_sweep_trig 1 e863e0ecadcfc953
group IO_BOND_u_pad_test_mode 1 430747d523e9e7ed
group IO_BOND_u_pad_vdd_e# 1 251df4e5daca039f
group IO_BOND_u_pad_vdd_n# 2 2d0f618f0f36adec
group IO_BOND_u_pad_vdd_s# 4 0cf5b3216162475a
group IO_BOND_u_pad_vss_e# 1 c23843b18f292612
group IO_BOND_u_pad_vss_n# 2 ee021f93b130ecad
group IO_BOND_u_pad_vss_s# 4 d5501c9a8a6dad72
group IO_CORNER_NORTH_EAST_INST 1 e558102ea443c174
group IO_CORNER_NORTH_WEST_INST 1 7f2dadace6800cb5
group IO_CORNER_SOUTH_EAST_INST 1 c365172ee4f69cad
group IO_CORNER_SOUTH_WEST_INST 1 f3b26ee11464bf07
group IO_FILL_IO_EAST_#_# 38 6539ef0705a25d10
group IO_FILL_IO_NORTH_#_# 77 e276a6da95efdfc0
group IO_FILL_IO_SOUTH_#_# 64 d8c380ee66b5ba89
group IO_FILL_IO_WEST_#_# 21 a9908d111899ddc6
group _#_ 38017 9354aececb61f4b0
group _#__# 32 3569ff4b8c08b50d
group clkbuf_#_#_#_core_clk 6 a24183174ec3a952
group clkbuf_#_#_#_core_clk_regs 528 2ba9cbc415f431d9
group clkbuf_#_#_#_u_core.adc_clk 14 0818c4ef35dce45b
group clkbuf_#_#_#_u_core.sclk 34 fb8c7d40c98969e2
group clkbuf_#_#_#_u_core.sclk_split# 2 8c0ad47d536bed52
group clkbuf_#_#_#_u_core.u_fringe# 4 5ec7625903be81ea
group clkbuf_#_#_#_u_core.u_map_hi 12 3ce1803b1643b586
group clkbuf_#_#_#_u_core.u_map_lo 12 e149baa3d3b90890
group clkbuf_#_#_#_u_core.u_result_ram 14 a7eb01986a2d6e7d
group clkbuf_#_#_#_u_core.u_sweep# 24 4efd7960b565832e
group clkbuf_#_#__f_u_core.adc_clk 16 0f0163912dc2b200
group clkbuf_#_#__f_u_core.u_fringe# 20 4064ae864d65a327
group clkbuf_#_#__f_u_core.u_map_hi 18 5e3f226d7e7d8701
group clkbuf_#_#__f_u_core.u_map_lo 18 2e5b1d0525c9e453
group clkbuf_#_#__f_u_core.u_result_ram 18 f31513fd44a4c7d9
group clkbuf_#_#__f_u_core.u_sweep# 36 ed97024e5f5d135f
group clkbuf_#_core_clk 1 df11818181903dd0
group clkbuf_#_core_clk_regs 1 ac3ecf040fd7d20b
group clkbuf_#_u_core.adc_clk 1 6d7cbd7d22090cbe
group clkbuf_#_u_core.sclk 1 8f885923455e6f15
group clkbuf_#_u_core.u_fringe# 4 2987d4e40846d812
group clkbuf_#_u_core.u_map_hi 2 38501ce262b5f575
group clkbuf_#_u_core.u_map_lo 2 57870d67becfe167
group clkbuf_#_u_core.u_result_ram 2 759798a513706e49
group clkbuf_#_u_core.u_sweep# 4 a8060877871ed623
group clkbuf_leaf_#_core_clk 4 1cc639bc682b614b
group clkbuf_leaf_#_core_clk_regs 1027 1cabcf12ba2f516e
group clkbuf_leaf_#_u_core.adc_clk 84 b613e34c692417ab
group clkbuf_regs_#_clk 1 2991cc0710c411c4
group clkload# 422 04c498676941e298
group eco_macro_pin_buf_# 32 111fc8e6556756da
group eco_spi_delay_# 43 2f2c9feb8e871c9b
group eco_sync_delay_# 6 1216efd0bef60803
group eco_test_point_#_buf 79 520495ac9c075bf6
group fanout# 1584 5dad1b75e8cb8bc5
group grt_macro_pin_buf_# 45 78d6e375ece392f4
group grt_test_point_#_buf 70 d546bcb0d1e2f40f
group hold# 377 aabfb3f188eec5b1
group load_slew# 66 035556b25fe9df45
group macro_antenna_# 1311 d8798f7ea7440711
group max_cap# 4 daddcab68708148c
group place# 5357 851a6dbc27bd7391
group rebuffer# 4 8d9fe2c3713f6eae
group res_clk_leaf_# 2 765130e8fcb4ead4
group res_clk_match_delay 1 3b0d64c608e426e3
group res_pad_buffer_# 8 1950a9f93710ff9b
group res_pad_buffer_valid 1 944aa23fb15daba2
group spare_#_buf 84 775fd6282c3d0ff5
group spare_#_flop 84 ea055bf89ea59050
group spare_#_inv 84 0a7abc0a8e43e2c5
group spare_#_mux 84 6aef1373129b90c7
group spare_#_nand 84 bbf324fcf0bb656f
group spare_#_nor 84 bb0e383413b492e3
group spare_#_tie_a 84 746bdfba0dc970bb
group spare_#_tie_b 84 3102a72cca043c1f
group u_core.g_lane\[#\] 1286 39a0f92df29755bc
group u_core.g_res_data\[#\] 8 858d26450bad8840
group u_core.res_data_q\[#\]$_DFF_PN#_ 8 3291881d989ff181
group u_core.res_valid_q$_DFF_PN#_ 1 af1310a6bcc5f720
group u_core.u_adc_capture 42 881329d066a14163
group u_core.u_bist_controller 53 4d3e0cc35ef8ec9f
group u_core.u_cdc_fifo 646 c12f589a1c48e50b
group u_core.u_clock_reset 18 5b9359354509e2af
group u_core.u_collar_fringe# 2 42ba856777930340
group u_core.u_collar_map_hi 20 02eb752c2d9d64fd
group u_core.u_collar_map_lo 1 0355a976be393c34
group u_core.u_collar_result 8 568065cd6beb7c03
group u_core.u_collar_sweep# 8 fb9777c4bff57654
group u_core.u_dip_merge 25 01297ba78d54739c
group u_core.u_fit_dispatch 88 89275608a0763cd2
group u_core.u_fringe# 322 b71fc7eab383a594
group u_core.u_fringe_arb 2 86bf0a6b15d8ca04
group u_core.u_fringe_mux 2 04847daf4165b01e
group u_core.u_front_end 1698 79bbbd16e38040c6
group u_core.u_map_arb 6 1dedcd868291b3b6
group u_core.u_map_builder 2158 5ab41f70db49529c
group u_core.u_map_hi 272 b89eeb8c20b8cd68
group u_core.u_map_lo 273 9914649b409d4668
group u_core.u_output_framer 105 206c5993b627fb97
group u_core.u_reg_file 910 4a64cad47b4115ae
group u_core.u_res_clk_buf 1 a489cc69b9369f51
group u_core.u_res_valid_mux 2 8bc84fe0ebcae482
group u_core.u_result_fifo 166 f19a919d63261486
group u_core.u_result_merge 66 564e642fe45261ea
group u_core.u_result_ram 272 c8321384ceef13be
group u_core.u_spi_slave 122 495ee18c06d554bf
group u_core.u_sweep# 552 82244cbe39117ca5
group u_core.u_sweep_arb 8 4eef2e7649442fa7
group u_core.u_sweep_ctrl 119 10bdd89445b5f346
group u_core.u_sweep_mux 2 d39333283766dde3
group u_core.u_timestamper 319 35a238fe06e813e3
group u_pad_adc_data_# 14 a1944d880c372a17
group u_pad_adc_dco 1 b457e4e2a67133d0
group u_pad_adc_frame 1 4906d9a7e63de304
group u_pad_clk 1 a494a7c1748871c6
group u_pad_iovdd_e# 3 e819e94eafc15c5e
group u_pad_iovdd_n# 2 d738122bd3e0f203
group u_pad_iovdd_w# 2 794b29a69d317c0b
group u_pad_iovss_e# 3 ab4d4a073e72ae20
group u_pad_iovss_n# 2 7bb1fbb267861c5f
group u_pad_iovss_w# 2 e84c4e01bffc7c7a
group u_pad_irq 1 b60e2fae4dbba91d
group u_pad_res_clk 1 b6b7249df1dbcea0
group u_pad_res_data_# 8 7b29a8cf1238eb21
group u_pad_res_valid 1 19eb910e34063a56
group u_pad_rst_n 1 ea85880f1ae65981
group u_pad_rst_n_buffer 1 5dd5d1a34cbfe2b6
group u_pad_scan_en 1 8276a19ecc16eff4
group u_pad_scan_en_buffer 1 aa651fd3ca6eb9a7
group u_pad_spi_cs_n 1 45a53134bac60b96
group u_pad_spi_miso 1 3322e59c84cc1e26
group u_pad_spi_mosi 1 42d7c0824c9c3b0e
group u_pad_spi_sclk 1 aa9d48a17412db69
group u_pad_sweep_trig 1 a07c8d4b153cad1c
group u_pad_test_mode 1 8e19debb7ba25aa1
group u_pad_test_mode_buffer 1 57d95c60725e6b8e
group u_pad_vdd_e# 1 3baf17714e3c51f9
group u_pad_vdd_n# 2 feee88c701ee5c47
group u_pad_vdd_s# 4 03530a2664fe4157
group u_pad_vss_e# 1 f5b53d7dab185144
group u_pad_vss_n# 2 59a737395207badf
group u_pad_vss_s# 4 ece198765e7ee46d
group wire# 44 e91dc5ec7a0faff4
table 0 2571 551bf5f7f0446de72537e304001c072000193fcc0203 6e7e39ab5ab76edc
table 1 2505 3386ccb85f1cdf298b1eace4002293600016fba80303 37e989ae46a80239
table 2 2523 eaa40778168a0e604589fc5300241340001bc5c80605 6401f79f9398698c
table 3 2560 294b28d264593cb3291cb638001f9ee00034bf640506 f2ac6984267b90a4
table 4 2453 90dd38d5918de6322dc328c5001c900000054d8c0203 2d0b4f15d190cda1
table 5 2508 ae0d22aec8c1583e2dba33be002185380016dca00600 02b9aefbf103af67
table 6 2495 63fd79bbaa2dfe16ca490b1e0038d468000dba140303 8456f3d6351a93e3
table 7 2448 25981c6d7e2a247427f3470700270ee0001d10d00600 d34d1881204496d6
table 8 2461 e117d523ecdaf971a4206a28003b45c8000dcd840705 350b71a41ea6908d
table 9 2468 54ad180ff629a13a3222c1260033fac00003c8840100 3c940c9a77a703b2
table 10 2486 640316c17b489a9e5080e0c60001b5300003690c0300 f32840457ab9ce35
table 11 2562 f13e7a323e15fc26b2aa1540003adcf800062d600700 f938039c76b0f956
table 12 2554 76104482e623e9317c15be21003449f80009ace80700 d9e599a393b41841
table 13 2539 f794bddb8acc30872ca25eb20032f8600004b9e00205 2b06d194f6a75b51
table 14 2616 e739f2f672dd2ee20e8ab09a001dbce8001a3c940000 1279bb3a3063198a
table 15 2463 d58661acf7a36ac4b392c7d600364518001e21b40505 bbd77accee4b0248
table 16 2465 ed437681b06fd3c54ec6caba001241f0000858440103 98ffd3776a609b56
table 17 2454 5d5cbfd2ba34bceca8d47e76003c8398002bd3000206 185a267b78a9bdcf
table 18 2398 73809336bed704cd4ba2e7c2001f38a8000274ac0500 a5260d3e7d210d1f
table 19 2462 f6aecb2ac0967b2fb23be383000a5510000373840100 b055e29a7db13ce5
table 20 2485 42735744b0b6a13b4f8ed1980007bd9000174a500405 1d62f47506a44f8b
table 21 2506 9a199aa68ff5e00a963cacd10031a1f00006cd0c0406 0898007be8d3fab6
table 22 2525 bcfcc6e2d6f7d6f4851fa66e00137bb8003237440205 047f6d47e77f90ec
table 23 2541 40ad4471af1dc91cb72e006c001c78a0001fbb040005 ca08ee7982999d78
table 24 2523 38747302b3f1fc3f8b018cdc0017fad0001174280405 a3abfa7aa510648f
table 25 2522 457c4e9c1a53f79ae0709e7f001557100006e3840500 c2555228f8ebd4d5
table 26 2483 8a08ea1821f895518bd703940020ace0001627600403 b5f7fd400d37bcdf
table 27 2495 070a78b9afa3d95cc045467d000d9e78003608900003 b1c13175c57bc7f5
table 28 2483 3ff47285917832e8ab6de7dc000bf0d000000a5c0603 c2a74a458b72dae7
table 29 2566 1ca3ccd294d86968426cd1d7002a2850000419200506 1dafaa4e0e7cdbbd
table 30 2507 c536b131624a849fd9d95edd0017f690001103d80405 ffe2a0fa62285c95
table 31 2477 322423c3e41d382c589b649a00057650000183740603 6fe85ee743687a5c
table 32 2468 e2025bf17e622d43f111e79c0004db30000620e00206 1de557ae470c4017
table 33 2446 812b576b8bc7867a390a6f8c0028d7e0001a48500500 16627308633caab6
table 34 2461 5465323320f9307dbf0f69bd002036e0001c4aac0503 abeeec178a4b3a51
table 35 2587 7112395d41fc4a109b6393a000259160002704180503 4ef46b81d68a35b2
table 36 2450 5865a183f6b1f8d34f14f617002dff80001f35040600 079661a84dcff618
table 37 2465 20a7d1153a36c7cc5f0986110039ccb8001710ec0003 6276e0f8c837fffd
table 38 2562 e5eafb5eaf6dacdb59e56ec0001e7a7000352cf80406 ee1bd39cd9c0bb6b
table 39 2581 b202ba313d92b60de12d77240039d518001efd100005 364cd40fe358c0b0
table 40 2389 cff31a7eea0b1742ebcd28f600257660000207a40503 0ec673d9191f71e8
table 41 2524 d51d37e83eebfa48c9d6858300251f600009d4e40106 5863228f651d2539
table 42 2451 116b654809218ee47b3bce6c001da3d0001b3d180103 bc772c9da8ba3e2c
table 43 2481 61b1e4c541e79b2de662294b000fbf78000c56580505 2f9526db30d881c8
table 44 2514 4282d0598452cac92425a1f400376c10000e7ef00406 830abe5ebe5d8893
table 45 2534 0acd6ed03ab60a9feb48f66c0010e5880016c5180406 7bc79ac758065c48
table 46 2509 cb23667b581f9c8515ae15be002994e8000839740303 274f91d71038a75f
table 47 2499 bf54c0eef3d9ad0f78caf272000510f80004e04c0703 30e7dc2339835f8c
table 48 2488 3f97493da18f93d0a02c828e00235110003b33940300 755435ea2264908e
table 49 2530 c80b7cc8a2bccbd062496f4300186e20000885e40400 6e8be038d6286970
table 50 2576 2d5bdbd6651fdb89ee04163e00388e580019bb3c0606 7e5c62882d2936dc
table 51 2531 45d4a6e4480543a7ec95fd94000207f8001de0a00505 f677799449a11a39
table 52 2473 28a1e3c79d3c014cd667da6d001b39200003b76c0105 d18f30da83416e74
table 53 2513 d726a4e07e11dc383130b6b50030b400000c37780005 f2dec0ea5569fae9
table 54 2514 f8fc59d55ca630c630abef55003ab690001ed4f80206 00158125cea99f4e
table 55 2498 111e1f9d4cef61a0beeeb8be00270da000147ea40400 13cbf1eebd44b276
table 56 2530 4ac543ccd5f1f2c7b6af8d4e0000df58002ee7bc0400 34514162cc30abb5
table 57 2506 3d94c573a6b6691e29d0102000394ad0000f842c0300 72d6d25c95e3c0d4
table 58 2513 14e75303e8ed6f59526663df001ca7880001e1c80005 3659036ae3ca9862
table 59 2565 86beaa241abbd00ad956a0e7003ad7f80028221c0105 f624e27d08a04625
table 60 2512 61885a5497405389f0a40f360018b9000018bc700506 2562a0d6b7a780ed
table 61 2644 095a565d7b47fe086ec7b8fd00235d08001b31f00500 dec64990f7a1fb8f
table 62 2616 6304bec8d3adf32b260058740024af80001c69200400 37b28d9b7e88d817
table 63 2502 c2ec12d337ffb599ce46a90e0006f3c000167c680700 89d50ef98619aa49
table 64 2500 a976f0c97c26dc52419c504e0007fd4000009c0c0000 a06a378b20249008
table 65 2468 87df21cce9f9e30d141517f5003b9220000d9cf80100 a5021617b26651f7
table 66 2490 c887918a84683723169fbf8f0038f1e800045ab80206 3bf3e06c8297b1ef
table 67 2484 04f6ff5c567a75a0f9f24726003eefc8000d7da80400 44d00ae4d6fe15e6
table 68 2475 816184157fb1248058e1918e0027c990001600f80703 fe184402e2b14b61
table 69 2548 7dd18ea6432d0186dc57cbca000646280002e5080200 9b1cdaaaf4a33913
table 70 2593 ecdf0189cf99454c36b7f48f002555d8000f05440705 7b4bf54ab41f9c2d
table 71 2509 534e5bd0e996853d040662a2002d98580030b3540005 163a6a4d96d5f2f5
table 72 2500 04e0a6e978294ecac4145daf0001c2a00019b2d80506 dfea7e90aaaed64e
table 73 2431 7cdd339c292f4cd8635cd2060034fa78000b8a100605 4dab41216ad42000
table 74 2494 b1b35253d85f6b9a4e3ec28500132a88000a3e780400 731680baf8bb8fc5
table 75 2558 3aab883de75740f3000b4df900115f20001106a00700 0befc523d2f0d74e
table 76 2487 8ccb610f374d92e1cf49c3df0030bcd00014fa600303 62a0d7f102c94a28
table 77 2463 6c7ed72201a2640f50b0a377002d19280009600c0605 5441fd26466b26fc
table 78 2530 fb31b9fb52377310bf2af9e9001bda4000094d980306 6bbc2bb6adfb312f
table 79 2549 3c33b22dc161c7dc4dae1674001ae7d80005cf1c0103 c67ec76c953a292a
table 80 2520 ebcd1252c69e6dce8a92fb4000309fe80004b9d00006 59595df087ef0810
table 81 2491 af023d7fbd3b91eff8663e4400134630000033780403 13ad083fa531ab30
table 82 2471 6ab31a70caf9b370f3ef897f0013a1f0001cf6c00303 70f6e6a01ebc43ae
table 83 2470 c1c163fdd72d02b7f45caaad00139f08001e1ab40600 bc15a059336e56be
table 84 2503 058fd2f24e3f7e85e706b1aa00184b500035016c0103 f827d68a342a3f4b
table 85 2573 54438609cb7f067f0a0c2985001ea368002572380403 406901f27ec1763f
table 86 2538 3070c2c6bfeb5fea7addda4f003d0bc0000963000700 7bf9d1cc4873b9bf
table 87 2561 18ead50fe70f7a8d2e1b53ed0008c698000d70940005 b743cfe8707c31bd
table 88 2488 b7fe605dadc47a6e9b816445003ba53800050e340306 e9ad5b2beb4327f9
table 89 2522 f31977499813954528c435da0030dfb0001dbc840206 dda2f1804fdf5813
table 90 2583 b3c8c14c6d32386dc41ee93e00197e98003454800703 4deede49896db998
table 91 2453 3f43536f1654dc2e57b43e0300094b30000318440305 4b6f65431f0875d1
table 92 2517 db957b5ef5d2b7efd71a3d0c0005c6d00013ceb40003 d639eede959f1d87
table 93 2590 a84fa742274957aba184496900389e00003ba2cc0000 2bb0d57d77b1f6e3
table 94 2585 8609176cc49a34b5b96cc18c0036c7600002ef7c0005 3205578fb9870ea4
table 95 2450 b04eb79170c57c4fd14b3ea1001fce90000a5bf00000 073e71d03be57a64
table 96 2417 33c7d5e3f8406895c59f96c5003b57c8000de9740405 c0fb1bae6c2efa30
table 97 2452 b714692b6095a020437fa304003536900019a7100400 5d2b59b37151ed40
table 98 2503 86e3b8eca6411c1d1b1facfc00086c500000831c0103 428acb556b63db3c
table 99 2518 2c267c7d859d141784a8689c00192c6000185b7c0506 b4241eec2c5eb136
table 100 2543 d6c90f382e70c01a9b94599900049e20000378900403 33dc6eee26cf8438
table 101 2506 73208f49bada066e978ba301002c2f280035d7ac0400 726fa472ff19a9f5
table 102 2502 c6b76c76893f2fb5085f1cc0001ecf10000f32ec0300 3ca212adb28b93a7
table 103 2481 eae48b64ff687ef575d57d3600252350001d02600703 28e1324033347017
table 104 2542 a35a98cb4d2f2fc53436842b003193d8001283c00000 e6c863f513ce55e5
table 105 2461 4c8ee15e671ff668254fe83e0010fbb8000aaa100205 5d499b41dcd39437
table 106 2519 5466104e2d1e85e8a0b9f2820005f3b0000997840405 dc011d932e921fb1
table 107 2539 56f046579dff3a03c54ee02e0016bd70001f30140103 083916e1e9f2b09c
table 108 2574 8a27a723f691f16f0ce351b0000374e0001224c40306 f66a17ac4d3530da
table 109 2555 b1be0576f3abda6fe3eeb76b0000c728001877740605 cef96179bb3ee480
table 110 2485 1521fc5ed86486d5d9f9e5a3001fd0100031e2300405 43a32cf56263b0f8
table 111 2533 8f0eea80bdcbdc1463ca7fa300393ad80016d7380403 c9a010960fa647c6
table 112 2425 4e30b9781fc14929c04cd3ae001c036800036e1c0003 9654626440f24cb3
table 113 2423 935b00226c93d6a3bda220980014d3500011d4c40305 804691ae6e79a4b3
table 114 2455 f08f94fd49758824cd9db09d0004c2f0000d2d380003 b8dd9035556b38cd
table 115 2554 bc361952145e17577b854d91002bf350000b01040200 149a81b08ff4ee2b
table 116 2462 2f38e206be006957d32428ac003468d8000df8140706 3729c6696ba633a8
table 117 2391 d4fd8072c58e2ebe826a114300347e20000cead00303 a00f590892b01e53
table 118 2565 f4ae1187a1e1403deb57d931000e3fc80008eb180405 7e83e334614b2719
table 119 2548 a7360121a9907a740d7f63a300307af800013d780700 4258c7a7996578e9
table 120 2597 492ab247efebf1919441ea1b0003e5e000097f2c0003 8244d83192f18f4f
table 121 2440 646958f38cd78f0e82c5e48b002e44380004c9040506 b1ae17d1663e07b6
table 122 2537 3fc34640b66b4389e70d22d400369fa00012fcf40703 ee9514af057b4119
table 123 2433 334b4d507523445ae7b9a65b00391830002002800205 e05a84189b8180bf
table 124 2573 ca6782093cecbbbb2e1cad04002fb2f8001e43100305 4a7dd4fc952e8e5c
table 125 2590 67f1675ece812f068dbefa1000370f9800156b580200 4433e3155562802c
table 126 2457 0f3cc4df798590f9dba6bf72001f4bb0001c06f80303 b32907ad96c64df5
table 127 2530 8b4f24bc2c0b357bf59b0e73001452180002cae80706 f447df6accf447c9
table 128 2499 a2549d8905bdf9005d110fa0003e57c00008f8700003 e3ad676dbd7ee07c
table 129 2512 af0321f0cb30e001199a7fed0017d0300013c0e00600 281aa40bfbdd7c31
table 130 2535 657240339c77c8c81906b62b00058720000853980003 3b56efb24e3f5907
table 131 2475 191a43ef45afbe2dd67e92580017135800231ddc0705 ed2e7c701b30128b
table 132 2395 23a1a806b9618587ed8780ee00146a80002e23640005 e2ec584584f41c2a
table 133 2586 eb546aa4e67b1360855416c2001afa7000043fb40206 897ce06cbd62b759
table 134 2499 923869ea2220039a03da40150007ba6000144d180705 f443134ac6399e8e
table 135 2493 f2e4b72093fbd48ed141d16200267308000f7ee40103 e74f579f3003748b
table 136 2513 6c4e4224f1f452556207de1a00359458001cc40c0005 90e7cf8b36c54916
table 137 2501 133d496cca2e2d7576e474730029d828000e61140703 69308f0a3bf4ce76
table 138 2561 d0206b33209e1a7ee54f62bb003c1db80004a7a00405 6d931c452dd2353a
table 139 2575 96bb60e8cec20976c8360b8800283ab00017c0140303 78e8a5e3254fee01
table 140 2494 5b01d49a3ceb68b5e4846f8b0038d6d00000b4400500 35bd8160fe39f6de
table 141 2462 f2542665bf3b8aadae991e8300271748002eb3440300 a99e14110c6ca23a
table 142 2386 1886c458c3f17a4e112d24840019e900001386b00500 42ce47e93c52577b
table 143 2560 71e5d60de561e4db74f737140011a820001307ac0400 95d80a3286788bb3
table 144 2478 ddc9bdf1889206f67655fd02000703300008e34c0306 0928f5ab39e32c54
table 145 2577 13b7d5593d0a7e6b8b8333b3000b8e00001aeeb80403 8ddc86d63da6c086
table 146 2513 953d5569d3d6a3a771e483ac0006ab90001d09880005 a6f0615e792f634f
table 147 2383 4eed9518e3a0c818ab16d33000010d900021ccc80203 2e3845db92aeac6d
table 148 2460 26884db7b983678c774bbc3b00142f200012a3140400 f8063c0078462dc8
table 149 2536 5b0a1fd1d66cb76930395dd8001728480000e4940606 99ce1dbed5b7e719
table 150 2452 e1211d863f12d4269fd4045f002a12a0000e04fc0500 5a8cd42814b5fbd2
table 151 2529 bc1f8808930e031ec8d192e2003bc840001bf0b40305 48a9f612d5c19051
table 152 2590 1ba2438a5fdf2aea415a2bf200291be0003efdc00506 6d7ef7b89e1e2d2f
table 153 2441 f60b9c3b83a3bc9225b2ef0b00131ea8001ababc0105 9d4eb0d1e09a6ebd
table 154 2449 d64dde1e92fbaaae103bb73e00369648002d3fbc0305 8655dfb14ffefe04
table 155 2487 259d1bd06f55398d35c45fd100389b9800171ac40505 a6d5aa0a8ae8d40f
table 156 2617 2239a5bfd2dbc3e624c59dc900209900003d67ec0605 3456f5a84e443c98
table 157 2497 97ed1a2b4b04a463fc1c2789002848b0000245bc0105 8ae6ac73ee49330e
table 158 2608 2b6df1627fa2957c6226947e001e7920000f97800300 9d0fc6675c7cabd3
table 159 2527 c0904443939f3f08a71bf91200315340001d75e80705 51ee3cd1b37fc7a9
table 160 2499 8024e175635f38fbd6e02d3000301660002721040203 a3e3b825ff5fb904
table 161 2508 b11dc07ebb15eac67bb27e90002e3f70001fd46c0606 20724864db4eb5bb
table 162 2553 a69ed9e3436c6355ee3cc5da0026ca6000091a900205 9f9956581c8ef37f
table 163 2495 720a1c0acac048b81864cafa002d15f80000d12c0003 957b488932b3f612
table 164 2512 1f4eabb4cdf49e3e8925257900093e80002ec7fc0300 2405e854296e0cab
table 165 2512 fd32ebf308a1f7d0e988b2410023ef3000104a2c0500 df3790585160e1e1
table 166 2468 73bfa73a7f4a7f22493404bd00202e68000669f00406 cde6f7094a01f5c5
table 167 2529 fc07edff2b63fe0a88b20c29003fa6880028b5a40505 268a1acb9cca96ce
table 168 2588 a57b5170a88284989bf0f4b10024b240001bd5080106 fd4e4929894b4a6a
table 169 2423 fcd1bf676c64ffb288776bff0005cd5800081dd40505 51b30ed4a24b65fa
table 170 2454 2a23642f259ca53da6f4757e0021c9a8000a8fe80100 41433bda37e54ac1
table 171 2527 9d62655e34ca2b7fba9ca75300268b40000ad13c0403 150a3c9e432899b0
table 172 2530 aff1906c552925adc647dfd4000fa6a80010c7700600 22d2aa3cdc868c18
table 173 2542 1d3e7e07863c4a58250346ea002f3c1800153d4c0100 93817ec1e020e53e
table 174 2488 b31611ffdcdf63ef69868e26002891a0001273940500 a5b8828db28e8afd
table 175 2450 d9deed20671a976d3e7b63a10010b3c00021041c0600 a521bd43cfd2508a
table 176 2483 ccb04c9fe2992aeb1d64ac8400101da0000d4c800003 27c42633098e379a
table 177 2441 67f5f5afc8b3d8f2583628060018cd500023e6d40203 30721ff171d643e6
table 178 2544 a9917561f1b40be2214fec86003d4c60001f2a900206 70d7499756cf2e0d
table 179 2469 941876bd9b6bd4342aa0e161000f22380010e9e00403 652c49b732d26828
table 180 2478 9279a7d06bb8e9350a204634001ee308003d58900500 891df648ebbe8793
table 181 2489 dfaf6c3a384420ff5708ed7a001850a000364f780503 7a73874829719120
table 182 2436 5080e91321fe46469de2c26700161da8000da8b80106 0b77aba24d26c659
table 183 2478 4ec2608c0aa2ae85a84d0eca003fa820001c58080206 47fcb735087435f6
table 184 2550 bdba237177ed25e2713ef33a000ca598000143700006 ce5dd356411c9ddc
table 185 2513 06e7463ea72b93003d747c5a0012f4f0001716d40403 6107f86bb0eecfb4
table 186 2536 5cfcadbc3e97fb47b33d4885000a3e60003ec4f80000 e98550a7957742fd
table 187 2428 49139c3a933cbb17c3d68b01002f8bc0000d8de80106 9cd4d9bacafa0380
table 188 2632 d2ec81ade997ddb96850d47a00140b580034ef400000 9296ad9a52984c07
table 189 2548 754ce5c92acca4aa1581d5db001658d0003c01440700 37786e0fb49b3acd
table 190 2517 19e0479a288cb6a5401330b7003c8c98001b30000305 2eeeceb974bafd58
table 191 2529 57b1e3d67bae8b43752642690007b4f00016ee740305 f28a3e20e7c4a04d
table 192 2503 46655d9db1216708223a7fca00326a10000df1cc0505 065d447076638329
table 193 2609 827fe8245787b26fd3b0591300223da0001e20e80305 90910fae35b07c6d
table 194 2452 ebc47ca5e2d53b37ed987a29003146300005f4300306 96e603d75f4ad035
table 195 2505 6a781b1ecd8152100f79c68a003a95d00007ecf80603 1eba69e868400bac
table 196 2536 687a14abd73faf476ac3d4c7002aa7b0001d71bc0006 8498baac5ed03a96
table 197 2430 407f39b549760f4640b577df00325b18001c9d000606 757e83cc530b5971
table 198 2517 cf4d44d86049ea28cab380ce002b14800004684c0505 cc846ac48073430f
table 199 2453 115ea2a314f00019a2c0411b002846900003e50c0403 ede99beacbb81c30
table 200 2526 290977fa7eacb62ff74227aa0009d830003feafc0406 d276eb092146a057
table 201 2580 bfb16bc3b59fb4d69aa2d5620010da00001714340600 06c7a5f3c872ea19
table 202 2552 7d3a1f09f14ff7c632386774003de5c0000c61240206 29a0f23a64ed5e37
table 203 2500 7270bfed2c06126ffc2820d5002128d0001d01dc0700 6ef3a368c8266fce
table 204 2560 957c17a7c79bda92a6a382df0030f420000b99280300 4f127845b2ce2c00
table 205 2566 dc2e73d6881cce8a73f4c2ab0031362000250ed40206 b2ce06b0c8da7838
table 206 2504 5d1005b190aef9ac1a74091c00234300000d4e440300 8e52eb45e150822b
table 207 2568 384dd3de546d90da463cabab003bf390001398400500 d3e929e217418ebd
table 208 2484 36e2e40ab16a547b47a12a73000f3fd8001611380306 d9674ff98c22ffa0
table 209 2479 cbf7d33d8fc0b3b7a5f51cb00021f6b80016f26c0403 92bfb5d30658465c
table 210 2446 63f40cc23daa8c721a24f0840001e5280001ea2c0300 efd4f6f062566ab7
table 211 2490 0f46e6bb04f6e7ae30b76817000ca350000226c80300 5ea74b004080aa81
table 212 2525 aa4a4cdb061aeb31edb663a1002fd488003d709c0403 d4d27125450a8789
table 213 2544 1eaa4437c72d74fdf2127ce10039f9f8000fbb540000 b50490723194f75e
table 214 2493 b44c81694b93f6b315e9f675001a6fc00016cbf40505 8374d88592139b47
table 215 2527 2e7c3c795e6be153560efe1c0017cba8002533a00703 3e9da512eb0fb0cf
table 216 2599 67047cc304a282d41075e2d60018866000001c680203 cc0af7ff2405daf2
table 217 2584 794a393bcf988467d7e9abe5000d29c000070d540500 dedca336da9a8f81
table 218 2617 07df749067d165de766baca4000a3210001dfe540603 138c2729c856a0c7
table 219 2459 76f8ce1c6f60d735f22b527500240320002434480403 9d9c7f91b6737308
table 220 2529 fed8cc868f74fabd47be7b68001eeda8000a8b680203 57739fe6328a4255
table 221 2531 be47dd5e96e788db0272290f001129800015c2440703 a933d673fee1ce90
table 222 2427 88bb80f79f7fecc27cf60d4c002e0280002b03280705 5ab54f046886fbfb
table 223 2543 11e6fbb7eaba0599fdad986300208a78000631200205 ecf5ba787de5ab7f
table 224 2484 3653dbead1d5363dce13f6420024dc00001815240700 f89b7a3ddad3d855
table 225 2453 86bcc784e2ac373443edb4dc003e8678000307140105 9abcd1efde062e64
table 226 2548 4ee2dd479dcaa2f3160792eb001c3b480002c1240200 c42dd48eee8dd278
table 227 2432 f1f8588d628c82b95a3f6175001edf08000663500406 df6c5a0556ed53f0
table 228 2478 38c116ef9775cf562e25b63f003af110000ab8040006 11f7a3e3cb0db29b
table 229 2459 03f2071750202589cbefdbe0001dad8800035c640305 5151b471a6d48364
table 230 2513 fcfc3d9ead2d82f380fd342f000623e0001fde7c0405 8a295c0e64c5dc70
table 231 2535 e7650cbb03fca56d8281052c0037bdd80019fca40103 c5fafaabdbf8cccd
table 232 2510 5404d01a28f67ecdb6a0e843003e2728001e45dc0106 b08963703132ffba
table 233 2445 2bf5382c569f31bb37c69694002cb0a8000deea40403 39191d531d2f0e87
table 234 2456 4c348cbb02681f6cfa737cfe0007294000171ff80100 319d19f184ca76a1
table 235 2571 82776842b6b4fce4a228497a003eeb68000bd1640305 b99d2a974100032e
table 236 2475 5f3adcdadbbd974e391ce448001f64700001ffd00005 4c39c05cbf623ec7
table 237 2510 4506ef56267ba1b35aea6ffc003dd3a0000bd9540100 c9f85500402d1bf0
table 238 2427 1e9f6bd74a8088f37d1813600015d7e0001336fc0605 8f270440738601ab
table 239 2532 3d288e1c43555c018a33e0c100285c70001de55c0200 2dfccf2dab48fc39
layer Activ.drawing 1/0 15869873 c5e8948d213d40bbbf9d98bc686125e6f04e0cd3d0819ff5ea0953272a30e099
layer Activ.filler 1/22 74085 c4841fd877f0bd9b0856d6a19c218244f36162cbd946d8291ef5ea1ac9d3c173
layer GatPoly.drawing 5/0 12582437 2d001b2eb5245062d747df45b513da42f78f04a87360774cfeb1e24e570cd9e3
layer GatPoly.filler 5/22 74085 ffb7d447ad5c45c50e30d11ae7529ae27cf54202e19219d8f3be1bf04402589a
layer Cont.drawing 6/0 31561295 ac30fe1f5faba769d71610d220f7062eb290c43d02340bb1c7df2860873fe150
layer Passiv.drawing 9/0 72 0a1866d11a364077dc75f624798f03e11f8d875d10b5e84d6d38257c9ee7385d
layer pSD.drawing 14/0 2817163 b5a380862cd82fe9bcdb9b6ce7ec3ed3f7e7180ddb4bbbbf7e80621b9154bc32
layer DigiBnd.drawing 16/0 1204916 f897c43d0de8f0744bcd28a324c5dbdf44b08b55311f473e16d93b7541d4202b
layer SRAM.drawing 25/0 1125504 cb9e9467640a05f823b589776def2cd9b93ffbc58996c0a1ce7c29c77b909829
layer SalBlock.drawing 28/0 38 7cd80161b436ff7cb4bad72adb534883c48a71c6a4f4eba250745cfb3fb7900a
layer NWell.drawing 31/0 2409830 26e3b999077c292a95a38498b1e04a8e21773caf9ca80b2e6c94ba19646829f6
layer EdgeSeal.drawing 39/0 24 63a1095c22a5e0a8b88efa16464f76129d22aef860e997e9f4e684c04d8d8f21
layer EdgeSeal.boundary 39/4 1 09af6276680c7b52fba4a3a3a10c55085734cc59da9bdfbb730ed71ed539dcbe
layer Substrate.drawing 40/0 1358 4074dcc44c3e18c7ffee5ce62345ae59af97153f68fbbf232288bec9891c18ef
layer dfpad.drawing 41/0 64 432e16961edcca8a69f1a61a84740878d7c0d86901bb2bb70b7295f9605c612d
layer ThickGateOx.drawing 44/0 114 6308d52dcf9100a446a0e827bf7dc7fc87b07cfbb676cd40433ba3f8bbc04208
layer TEXT.drawing 63/0 11947824 66b9cf34f9e28b4eeb942c4ae91699a56e3a651c6cf7a5a0553ff710e4a8a6f1
layer Recog.diode 99/31 3026 2824b01ccb09a479712ae78e709220ede462bb1483a03ac8b8d1c51d5986ad10
layer EXTBlock.drawing 111/0 38 19ed3af0e2a34e97be044fdc69de5a66d95b7019071b5bbdd18f3b19b7f0db58
layer TopVia2.drawing 133/0 173493 382b5772915b8b6bd07f6eb9efbef78cb54d6d28e1a1cf5da5893c81928946fe
layer TopMetal2.drawing 134/0 4758 758c269d40d168d34ea3544820886f835af97ac12a39e2fd3b20df4f258d35c0
layer TopMetal2.pin 134/2 1787 6c250d18f0df49752dc212b22e56aad8df55a387091073413d9e236758733f4d
layer TopMetal2.filler 134/22 23690 3c7519ab201dc469112040f06593770925577fba686137669da0a3ea7efb8c73
layer TopMetal2.text 134/25 1508 9a9e855a785c8360a7521da72a3fb61dbff3b11a1a1eddeacbdb579971e6364a
layer prBoundary.boundary 189/4 201854 43667ef53cde28edab35b92810754fa14ae82cc7ed41a93a26f80b1caa2ce35b
layer not-in-kit-table 235/4 434 f7f97a83d0dc08db65db7a623accd491c7252c7c3d98ecc48a7e27e810d4bd59
