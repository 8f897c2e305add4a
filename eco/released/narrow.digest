# Written by scripts/layout_digest from the final layout of the narrowed revision of release 2.1.
[die]
design mce
units 1000
diearea 0 0 2288500 1375260

[rows]
rows 967 f30f945e5fe7168376f1bc605e68c698dbf205d5e87ef9b6575e0f7b68aba7bf
site unithd 967 620150

[cells]
cells 100601 43842926cc604fb46b33b03a524b77d717e5e87be877ebf0ee2f7d31970e3254
bucket 00 1482 53a0678756e47f4ae503d55bea0116c554aff41d7112133ee6ea49d71541fc84
bucket 01 1526 7001ae91838510b29154da24e527d80e0d7192553089ff0799fb8df77083de82
bucket 02 1547 cde928ce893838abc92c66529d5069f1902b43b06b7d278a8e2c3664d4d57dbc
bucket 03 1571 41ad428283f538d267c3f50845301049cc3583871f513f7ba4efe50b70154b9d
bucket 04 1499 215f7386006b12ea03b0c8f447609469307daaef0028384f43868be45cdc6e7a
bucket 05 1555 263e8dd894c18b312cb43e0b0cb017980ee0fa682f1789837c4d8da7ea380351
bucket 06 1558 cab86e4159a1e455ac59e0ee1bdec90d385ba6442769273926cb802f14bf61c5
bucket 07 1563 cd53da814cfd08d9f4bf8ab77b19a4695bc20e184ad19ecce578fce136c6ca02
bucket 08 1581 2c72d3959a39ebcd0c508ed6c3856ec82a14421797a4358e97fca16f37821bae
bucket 09 1524 c04cc66eb61567faa3650e8031096f1ef9b5bcfe41309db5a970730068467c07
bucket 10 1622 2573b39fc25223c7e169a3c2323333b259fc56e97cf0c3c48fff0d5a9d3ea601
bucket 11 1502 2bd1e25a44dc7f25c768b501679a3ff64b89f40fdaa01c496ac70cd6e96e2954
bucket 12 1492 41044127a51429e135f3eaadf3e664cfdf335f000ae3a78f2a36f659d47c5fc5
bucket 13 1547 274a63a7d8e19783d0dbe5e52de8de0500ebac4e591b85cb6727d0778a608eca
bucket 14 1596 86ffe14234f465e7276d2d909129b517ca5482f68fc94ab4fad1601152723e61
bucket 15 1597 907df485652141a5122ddb82bac860ddf011117634bdb39abcbb70a12bdf0cd1
bucket 16 1554 c62ae8893f67bc521b5542e0480fe16e9d66c2f2809836ae20d83992af09f107
bucket 17 1608 f2e79d0efe6e1be9c1061f9aa5596a8fc4cb4bd1e2e6e27a99c79e57e09f6ef1
bucket 18 1566 36b4bb8c384b1b3999c54326d03e9edfb20ac2b1f45b2483147e06d14b040eaa
bucket 19 1646 d199056b2da50c99b40012441136e20a914fc74457057e7f420b13c384138e83
bucket 20 1546 1e2c3c7d5623da55afa21c7bf9ccd5574ea3c6a7defb0bfe994f4aa7fff2c67b
bucket 21 1546 f65ce960fdc921df8f2746fca457abe91f575205aa71a9a00c187c4ded21b547
bucket 22 1576 87f98d124af347d833a1957a3f0f3dae1c56d7d3aa0facd1db2277cae27d490a
bucket 23 1513 4a7fb9a130a45450a338449d217f28d9fc1a0d0c5b3843304f0afecbe47d377a
bucket 24 1586 aa404738aed2475d95e45bd952cad084265c78c5fdd2c84941892076b7e2ba14
bucket 25 1575 9b10794ea7c36040238abc55ecc7241b820ceb06587268fb3ee56dd617248596
bucket 26 1593 5a6cea0fa79e93cbef2cb7623c1eb7a64f40ec016752c8918678e7fb1dd43db9
bucket 27 1559 a44dc81d7e08f1bbee278918f87cfbc6b68a216679b9919b67a9572ab3c6a7db
bucket 28 1632 0a0625680852818daec30e2947647659fec4ffc8ad95aaf6176930d2e125ded5
bucket 29 1585 622bece97305d23d928ce9623ce0d17a749ea45e6052a3a5598dae23d50966c8
bucket 30 1588 437eaa7544c5efb1a52dab568378a9792052fd64b0fe461cf0ff4ebb044072f7
bucket 31 1589 be6884e5b2ebd230852b3bba9c85b00935eccc9772889af5ddb628fc4cfffedf
bucket 32 1645 60db2276ce4ee831670282afb3150aa5040319c840e076382d6753dda935981a
bucket 33 1581 9b2d8f2a2151cb218ede176b84959858a3241617000e57549915d6078ce6b6d3
bucket 34 1510 a8aea4d8291e06b6c2a92378aaf635ff707f58eb723372dbb98bb10298de7d2e
bucket 35 1611 39dd97a7bd2b01550654dabdaa6bbe6d4e0a2c5a1d738fe17b814f127b37fb88
bucket 36 1498 667b7a4e474ed999bbe8d8d43879f04c06c06c15b126f8ee62bd160c42e4616e
bucket 37 1632 2a7461f6619a8679af896e573ce7f960b8b7f53b94e10e58bf823f5b3bd7ade6
bucket 38 1509 225f5cd57fccd9158ede31be9ad7c23c2b4361a4f4738b503d27f04afb87b373
bucket 39 1576 a06fbb0b86e510ea46068c535abff313d86a19e86a9d974f0084696e53215f06
bucket 40 1604 00f32a4a7909ad3c0a776d3fc659f37c0f57900a3233af23378f8429db38dd4e
bucket 41 1570 f62786313aaf949631f92edc956c1c8da9261b95125c9581735bae7771409e12
bucket 42 1563 cc7d9540f185fe508066a33f6a8120817eb39b9c108af6800dafbf2eb31d275e
bucket 43 1550 d1231a40bd9b825d5be39f8873ddc6d7361f24adc3d7040baa30e7b5fec185a1
bucket 44 1548 b578eb6958606ea419fcdfa3b20c7627f70e5b2efa7fdd7c4b4aa25d81ec1c14
bucket 45 1571 cb7de014cba533026a9f191d417dc7ff690aac37a0e57d84a7232aac65264e40
bucket 46 1569 abffff5417e16fe93e8cfed06411b0a037749bfc92fa69588e6e3bf694ab9a91
bucket 47 1634 b9e0106e21dd437034f5bec10d3d046a3b0370f84827a796bef75f5bdda9654c
bucket 48 1609 8374541ae648319be1df1594ac554d3baf2f07cf3ae5326abeb2efc4a086f0d9
bucket 49 1504 1208478bee9f847e78e13a55a05756f1009dcc082b7ec0dc61a1c863f6720ba4
bucket 50 1613 211ab90b332e9e6157dc9c0a55657f38cd97df1b346ae09dd651286b3a33b957
bucket 51 1532 31e93c206a77717192bebfaecedf4d1b659800fb8b5930544f52398a1c7edbc0
bucket 52 1593 557e797f0457daf38234a095b4a9dab0aaa4a4ab2fea5d81d506ae92d8362ae4
bucket 53 1689 0f5ed5f87d4cb837e4c843a93c80f2b1aaf42110d37d32015dd93260d15ba1f7
bucket 54 1632 8a10596e2e49d617d74b6071d85c09b65aa34e018995675daf7d0ed9b9a84bbe
bucket 55 1618 40649ff1bec3941167db41b5f817b4e9cc3e2afb8a0ab9efd4e163a49101721d
bucket 56 1673 b2587c15d019da241ba3ef80e3cf726d57d17be2fe9b351b0e604e6d235d0eca
bucket 57 1601 1232b2edf3f7bea75b580f7672d1caf7359f87d366a627803444c8705e19e13e
bucket 58 1552 363c06bf7408c9cec503bf6e828b5a85e7e8dbe2ba320561dd5bef017f512068
bucket 59 1597 71a81abdec9a9d46bd31b3a48ca228969a24321632ca2d00622cb28347aa7b59
bucket 60 1527 2a0337cc35e0f9f15faa2e539ed5598c138f3b8fa7fbdcfca4102254eef33079
bucket 61 1477 49964434eca288f80a20c3fac3856930e7b02d53b787f40f75c8a6194a562779
bucket 62 1560 949568510367a4feceabc286630b7fce701648ccb414bc322fea1ac2e604ea66
bucket 63 1629 52c198366bee59f7f49f263436c23b4815a18463cb5bf65a4fbe39d41556cf36

[masters]
master sky130_fd_sc_hd__a2111o_1 4 71f4c16e89c74fa5d2a5a1fa2d490f9e36ca7e4847557ac2b53678da4000225c
master sky130_fd_sc_hd__a2111oi_0 5 23b893aa65f00fcb5ed6ec3b8ba7df74bbe6b1d03a30fa337303826b0ab1f9b6
master sky130_fd_sc_hd__a2111oi_1 4 546b0cc85ebb04794ac0f23948fc58a4b68a933c1af7275537d0c98d27d7b00e
master sky130_fd_sc_hd__a2111oi_2 1 50f3f2d5fecb60999c2b912da8597905bea17e680e74ebf42dc6f1dbef52b6f6
master sky130_fd_sc_hd__a211o_1 90 4d8c1efff508a0df5bccdc82eafa01c9e45016a0d41a4e7428f63a5f01f95581
master sky130_fd_sc_hd__a211o_2 1 566192edf56f0495682825796caca24bf6e4b85a5607459652cc0e523ff0605a
master sky130_fd_sc_hd__a211oi_1 66 6e1d643c50e6f71ef5bb242c7454ff16ca10edfd570dd5bf8d7ee848bf848945
master sky130_fd_sc_hd__a211oi_2 1 c8c012f62dfa105764f056486fbbe8345e992851615391aa5042a935a30987f8
master sky130_fd_sc_hd__a21bo_1 3 0eabfcdec54d126a21cfdd9244dbaed44d60dace44db3fad1ce92b3078e17187
master sky130_fd_sc_hd__a21bo_4 1 11bfd5c3f1583b346466e11d2e7ac8c72b3a90e441b72003a22cc58758b85a88
master sky130_fd_sc_hd__a21boi_0 45 beb46cc0871c2d5c90ce9e4488da2bd3819b080f14d1175ce7633d28d860180a
master sky130_fd_sc_hd__a21boi_1 43 698b5049f8a06a7fadeec8fe0aa1b941ea354c885c968a776483b5a613ddb9bb
master sky130_fd_sc_hd__a21boi_2 1 ca97512a22aa9fcd4ac804d2de2da8c1e9997ef5d04ad2aa879a8eb8940500d3
master sky130_fd_sc_hd__a21boi_4 1 20ddce67370d54918f7e9902cf9a43d0177e24ebe96332a3d93467a3513072e4
master sky130_fd_sc_hd__a21o_1 115 5c9e243da0dc9e49bd081826e377340f74fe389b87ecc95f3f93dc2eaf1fc88c
master sky130_fd_sc_hd__a21o_2 53 06ef8a62ea9b1588f4f158a6e3c4b268e065dd82d3b30dc8aa0e32ea3517462a
master sky130_fd_sc_hd__a21o_4 2 a3bd3326b5578b92d8fb96d66f57065a1eff93da566f69d0b796d8b20cebca93
master sky130_fd_sc_hd__a21oi_1 741 de0c079ea9d4b6f4684783064e8ffb32906d8212b2efe06614f65ed9cf2b0fad
master sky130_fd_sc_hd__a21oi_2 40 f1a2b2896b669ec86a496674ba0aa18292c0b1c175e77605e4bd3c790e350f3f
master sky130_fd_sc_hd__a21oi_4 3 94da642b44105ca9fc912eb23c914e3db10df15bc30541c12ca05fef16c893e0
master sky130_fd_sc_hd__a221o_1 345 a7e12ed9d5913a1b63937f2621708e87547b456147ffe91b26f2e31864a80869
master sky130_fd_sc_hd__a221o_2 40 5842bd3684c59dfc396dedc46c75c2380cf4fcc98c74177a141f2237e3fd21e2
master sky130_fd_sc_hd__a221o_4 2 b1259dfe2ce63cc340b8f168932095e4cc10938e88760613af799e8925fb9e93
master sky130_fd_sc_hd__a221oi_1 556 df5b86671f796183503891e316d4a54fde4f091ca8f40e302fd1fe064d50d83b
master sky130_fd_sc_hd__a221oi_2 48 4b6252fb328229b8086c0ac9723902cd6554750d4c0c7d5db1113a36d5e445e2
master sky130_fd_sc_hd__a221oi_4 1 b402f4f8ebc65ef663f55e65bb3d878149300a0540998bcf512fa29d57bff968
master sky130_fd_sc_hd__a22o_1 1798 8fc41aab9e3239d341b1883fc8cdbacfbea6af1e3161a2bbbbe9f9a587024b06
master sky130_fd_sc_hd__a22o_2 63 f873208537422b5e7f3f62b380bc1211af49ab12219a2f373b75b24cf3d87002
master sky130_fd_sc_hd__a22o_4 13 37d140b2c58edcfc590703c36c5ef4042da08b84e983ef922a89952cfa1df66d
master sky130_fd_sc_hd__a22oi_1 1874 600fa45ba5ebb920955330b29471c1518f171d951bb32d695a972dab06397a5d
master sky130_fd_sc_hd__a22oi_2 15 b4756255fe3afa53f36d5eaac3735d7a93a0630003762d5d1fe7a8cdcdf81979
master sky130_fd_sc_hd__a2bb2o_1 19 2587f3d1a9cb3ddfcaa791b49672c18494e0869829f9a2389c7366a033609c38
master sky130_fd_sc_hd__a2bb2o_4 1 58246a2f9a4069190e295fc0a643e0ca95c08ac7f0f412f0855948e84828ebab
master sky130_fd_sc_hd__a2bb2oi_1 87 949885439beb49616273bf4ce701ae43fe3c104a93b3aca62ed19e1ccdeb3b4f
master sky130_fd_sc_hd__a2bb2oi_2 7 39dee3539ad5c0913099eb7dcc6a59250878b60433638f70bcd3c167b5957011
master sky130_fd_sc_hd__a311o_1 3 dfbcab966a8f9bfc9217f4c7430924264a10b61dc4155d379a9f32baff17fb23
master sky130_fd_sc_hd__a31o_1 10 08c5ce4466a31a4f17d55518c83e4dabe82fd340c61b4b9d1f45b258bc9672aa
master sky130_fd_sc_hd__a31o_2 2 a0c655214ea03892dffaf610c8b0a295b65e0655126427061f0156cac7f4e176
master sky130_fd_sc_hd__a31oi_1 53 f13c19374a0cd4096e53c41ffb5fe841de5e12d5d1ac504e30ed297392e4bdde
master sky130_fd_sc_hd__a31oi_2 2 269c263dc90b9abe8ca1df359cf64b1897cb3bfcae3d4f62e748fbedbc518617
master sky130_fd_sc_hd__a32o_1 43 a0434eed5acc73597514fc3709b1e4bf7da0b78dd791c00c2b0c8c224b98683f
master sky130_fd_sc_hd__a32o_2 3 fa3edaeb8d0dbbd72a283f0efde8e38a1831c5098735504a085daef5c4648c3f
master sky130_fd_sc_hd__a32o_4 2 f8a3096294bd4f31e790343e24e44ef01517f69212e11753c1cdfc91628ca558
master sky130_fd_sc_hd__a32oi_1 98 0b65f83476674db77826db0cdac372b261324847597f1280a48b754cbb760827
master sky130_fd_sc_hd__a41o_1 1 da0fe5d95a7f484f62127935810aecf1c69c2137205f5257399198a135d9f810
master sky130_fd_sc_hd__a41oi_1 5 b7c4421c88d4e3b248bfa370619b7f6db64f2e5e30ef97687315ad9492c719b7
master sky130_fd_sc_hd__and2_0 93 12c29e27b368859debe4dad9d7fceb1d4e1cf4984feaa335e013e5bcfe40dc0e
master sky130_fd_sc_hd__and2_1 250 6620bbde376038be9d32a569c645d31d4d0129a89b78c3f60fe0441f83e9ff4c
master sky130_fd_sc_hd__and2_2 107 276b45ebe9a52df5c73b1bad5b26437f2caf234aec8daea61f2719aa17635706
master sky130_fd_sc_hd__and2_4 86 572c3ee061507b04017d6f6d5bb987a2184109413d54d0ddc51455f2e6959dd2
master sky130_fd_sc_hd__and2b_1 12 45a159ae85be53b77c81a4654a63d444d68baf4abee128afc481e3d5fce102d0
master sky130_fd_sc_hd__and2b_2 16 e8c66040caf8f2233c298b7be692fe0eec29161f378dd6f2caaa490287309e86
master sky130_fd_sc_hd__and2b_4 25 cecc1220e320c5dbaa33db5b16e2abaa59ea1eacbccfc6ced5b2b5a861a9ab7a
master sky130_fd_sc_hd__and3_1 98 c56142f283bb91f0b87ceb0e7277e6866e369cb1eb171377b6427f4828e4f1a6
master sky130_fd_sc_hd__and3_2 15 032961a9e37e5a804529e6bacc1bdeec923b38446b8169f57f2be581310754ad
master sky130_fd_sc_hd__and3_4 8 1f5037ca98fd1079e6a6fd3ad80ab7dcd102d7626149d1451fa13b675c684f9d
master sky130_fd_sc_hd__and3b_1 11 c133d7a98c8754828abfc84a063f7ea7c586f20c51f8d8fb60563a36f2003b21
master sky130_fd_sc_hd__and3b_2 3 648f6bc3d1656097efd4b73f467aa485209b2abaca9c36d7e39b883a6d6078ac
master sky130_fd_sc_hd__and3b_4 2 f48c4c027785c2dcaa3e8dac3467a35313bb40d10d15f4102f60e3e929e99e46
master sky130_fd_sc_hd__and4_1 36 3316531d87a37ae385caa1b02ae6a547598702c51bcea8519660086060a19845
master sky130_fd_sc_hd__and4_2 1 cf385613f163e6c49ec41732fe329fa25312031e633433e919d6582e4dae1d53
master sky130_fd_sc_hd__and4_4 2 95a9245a71f18ab02db9b2134f4563a3b98adc23287f810704377c061736bd93
master sky130_fd_sc_hd__and4b_1 11 7b0be6c5dcba3e22f877519d3f77b2cab5be085a27bc6eddeadddbe3322c7008
master sky130_fd_sc_hd__and4b_4 1 8d13a2a7710d6965e1cc3973607697dbd42d395f6099beb9ac8d6423d574cd3d
master sky130_fd_sc_hd__buf_1 523 319530df560e1c603bc3711fbf246637c36204c570908423f234e85bb1ac13f6
master sky130_fd_sc_hd__buf_12 22 19e68eb016e2b41d1cd4c920541d7636cdc6ec56cc0fdf5811aa0acde45401a6
master sky130_fd_sc_hd__buf_16 5 1ecb0d9130ef81e05281cc9e1defd142158e11d064911949c66ad14e83da909d
master sky130_fd_sc_hd__buf_2 1078 d640e5b65425482f1f14217d2103081033281b9478e46b03851c413e6b3e239a
master sky130_fd_sc_hd__buf_4 526 d0379f9bbb6d99644e1e64310f4f32a05537f07b4ae1265a4349c98c47b476b0
master sky130_fd_sc_hd__buf_6 87 50aa8d1bbff0c75c4ff848e49f4e7a5c4b65b320707377677dca171ac5007725
master sky130_fd_sc_hd__buf_8 27 a18336bbe542521ee33442a09ebe86a75b1f68fec3af5006a09f6fb4a09a22ea
master sky130_fd_sc_hd__bufbuf_16 5 b6f430bb111eed2e6cb0672f81d7201e3661b0d59f57df31cba61be06b29277d
master sky130_fd_sc_hd__bufbuf_8 1 b603306e4fac5343458052330eacd2473d3f533a78c26781153822998f8db5e8
master sky130_fd_sc_hd__bufinv_16 1 f58670225fc7497d54fe25947156f9d5c1a71a1a36bc7181135e9d707d578ee1
master sky130_fd_sc_hd__bufinv_8 11 057c44729981f4a72940a7c4000624957f4349257865f49eaf905894fd180059
master sky130_fd_sc_hd__clkbuf_1 314 55aa06d90dc4840797998be3043e53417f59a10e8e2f8c63d84776b6291d21ef
master sky130_fd_sc_hd__clkbuf_16 591 dccad2ce373aeb81738a6f7e9cf9cdace662f760044fc3b2d4625a1685bcbd8b
master sky130_fd_sc_hd__clkbuf_2 30 4824dbff65335eb6528a75ac3bcf318b0256a92618ceee50c71347e4b7c2e4c8
master sky130_fd_sc_hd__clkbuf_4 107 818cb6ce544264f0a733d4bfd9c2f9e9240e5f20d3a6b1b3e863a62d932cbae2
master sky130_fd_sc_hd__clkbuf_8 1182 533727c19913eeab5a4de811e085073eff9b9596bb65b0fdae469554dfa7d879
master sky130_fd_sc_hd__clkdlybuf4s25_1 2 b0f09175c0107d5670b0330b60a8d451b8d86f7a478b0af5823f57794bf954c8
master sky130_fd_sc_hd__clkdlybuf4s50_1 20 b399eda32772f8dc109f1a2be07fe508c8cc6a3e6eb9086bb130a263459cc16a
master sky130_fd_sc_hd__clkinv_1 78 a33377560c64bd936428ce418894251ed96fb4964694aa52652d83940d6864dd
master sky130_fd_sc_hd__clkinv_16 2 e16fa3cb46ca07562405eec7f82040c4f4762565e84d87c97da0f6f10713d074
master sky130_fd_sc_hd__clkinv_2 33 b4f5ae12c32b580f18b912361e46eb00ba2f493e600cef4a05e1418beba85364
master sky130_fd_sc_hd__clkinv_4 21 1da33697a0ad272bab23953f7f81e39bd04a83ab46427dea66ed89cea64ceae5
master sky130_fd_sc_hd__clkinv_8 3 7da467977e78671ef021862860dd519ccf797a683092ae9a69da2d714d0d156b
master sky130_fd_sc_hd__conb_1 159 aaf47e0dbb5a0870f6b7aaa16dcbedc3368f4e21f106cf2a00c4e3fbefe5d2e9
master sky130_fd_sc_hd__diode_2 155 7c686fa02e5be3d80f6250dea930797a01796cc31028e014c78f6335a67b142f
master sky130_fd_sc_hd__dlxtn_1 692 af6f44785a07ff705afab46a66d5ca61a2d526fe96cf3a6633e439d4b529be93
master sky130_fd_sc_hd__dlxtn_2 10 38a86ddb5476af573f84a78f91e82e2f5598f4e15132ba8b5a42a6d185cf5e79
master sky130_fd_sc_hd__dlxtn_4 2 2cfba9bc5d95b8aed1dbce344b75676c62d01efbd5158d20a19127844400f735
master sky130_fd_sc_hd__dlygate4sd1_1 7 16e809b176eda7b65c7f789675706b465159d3357f29d3d3eddfe093adf0d220
master sky130_fd_sc_hd__dlygate4sd2_1 1 189c5a58d7cc0f3d9da1d95a4edd5053deb259723fa619a18f66e80faa0ac824
master sky130_fd_sc_hd__dlygate4sd3_1 14 9908d867b47287322ac8f063bd7c679a9abe4d16681251636940ec8b53335d5e
master sky130_fd_sc_hd__fa_1 762 dcc2869ed7b3c96b3ead01c6afbf28d30552dc73e12cb13c9c11233f0329382c
master sky130_fd_sc_hd__fa_2 664 8f5146fcfa20eb70eb0003efc287b56291354172d0c74c65aff7e0b0a8e9afb4
master sky130_fd_sc_hd__fa_4 3 404cc624e90d1108de36fb4510b0f9280117d9cd8e59d5aabe08a60df46264b8
master sky130_fd_sc_hd__fill_1 13826 d732b06deaf0a1781cc991d573fbdc66ac51fb2a1e5d3f12da0f2057a66e9fc4
master sky130_fd_sc_hd__fill_2 11603 090af15a08e4444375d40e38f9caf18f95b5e082fcb1b6437022ca04fd77e58e
master sky130_fd_sc_hd__fill_4 8671 9635d8a25fddb618bc6ec9fe0846787c3a1be1bf94e2978c3779479f22c7e1bf
master sky130_fd_sc_hd__fill_8 19464 d2f888b33ca2e6a6cfffd6b6c9c5b1f776117d5e8b36a899ae0074f83e5801c8
master sky130_fd_sc_hd__inv_1 1756 4f26da7f2cbe299ec73d11eaa5747f9d34244117f42e220675f44a4d5bc60e6d
master sky130_fd_sc_hd__inv_12 22 3c0bd5f8b8b72fcbf4fba4f08672dd489d9fe5a1abb6815246ac67baadca8075
master sky130_fd_sc_hd__inv_16 5 81e572b4db6bb7e45d84ae2891b63ac88b3611ab9219818264158612de617d53
master sky130_fd_sc_hd__inv_2 865 9b30ec6f7a5d51c176d13f00507d9d32308a38f26ffa9e9d82c989ca8c79e9fa
master sky130_fd_sc_hd__inv_4 260 f694912716e97b5dc083b4321cafd01a276537af4c4928a64476edb7d2dd5a52
master sky130_fd_sc_hd__inv_6 51 fa55b9cec9e4c9b5ef4f5d5fac1c21a15e4f93f0605ef99d49607f882a49ab59
master sky130_fd_sc_hd__inv_8 65 13ea51f4f5c69a90b79a7980e75306f4f05770be443e7e457c952458e8fa942c
master sky130_fd_sc_hd__maj3_1 45 248cd737e4256b8f036033de5d8d140d6b8e628c9fb23e02e350c30d4bcab7a2
master sky130_fd_sc_hd__maj3_2 11 699c91d2ef318bf82a09fbad7d0d99c24841437a2c0c2b17a0503635335e134c
master sky130_fd_sc_hd__maj3_4 1 98ad8a70ce63464f0afb1087ab1a88db17ded9e8993c652f27695c94207b0401
master sky130_fd_sc_hd__mux2_2 80 23ab6b717a44c10b534de1432ade171ef6b5c8ab7aefba9c8d92425851b9718e
master sky130_fd_sc_hd__mux2i_1 4 2bbdfc26ce665255e184a59751f3301b5d3e02caabe3ad0b0303d65a946b4977
master sky130_fd_sc_hd__mux2i_2 1 87c33b42fca13872623d22dedd3d9f10730d712a4d901ddb03ade8756d96f017
master sky130_fd_sc_hd__nand2_1 2028 70f526bd54f487a4459915f1cc4e1ef0fad2b60639abae46a8a00f298b5aa3ac
master sky130_fd_sc_hd__nand2_2 196 04be0f1a5f91b3664fde2e29b1b8a79b4987ce8079e6acfb41a3d6f7020f5c1b
master sky130_fd_sc_hd__nand2_4 17 4a719af691c733548ba0c5ea102240fe1196ef7177465bef6b2570e68b1a8bb6
master sky130_fd_sc_hd__nand2b_1 156 87aa21aaeb10d2fa23d9576f09c8225049a3ef73f9d8e216c9a6e533e3f00080
master sky130_fd_sc_hd__nand2b_2 12 1f4664889779a2269b433491a65c794218f72747d1728e2a1e2a89e85eaf9290
master sky130_fd_sc_hd__nand3_1 168 44a6fd6e77b50be1aa2e2c52365e549edb503580ba44d13d0a589a1b75f3912e
master sky130_fd_sc_hd__nand3_2 6 0bae0be31267fb7da64720d7464207efca9da73dfeb67e9c8ce5d5cd672209c6
master sky130_fd_sc_hd__nand3b_1 21 e7fe54121a114af1cdd514c11921663ac262ab86017708a99765462555a9fbd2
master sky130_fd_sc_hd__nand4_1 392 7d92cd18a966a22e0f820b038d0103833c5debf1d5552ac1b76ecad1ecf402b7
master sky130_fd_sc_hd__nand4_2 28 b0021bbc78507dfb7d33839b5a607ed87f379b356c017f2082ca5a4a1af19bdd
master sky130_fd_sc_hd__nand4_4 1 1e8e771cc6e3fdea06167a9976ed9fddeeae1c3b612349ca8eff5466bdf077dc
master sky130_fd_sc_hd__nand4b_1 14 647a261d646e525d21ede0e279e57cfaefc2c7e0e67ebe9351c8168d925aa766
master sky130_fd_sc_hd__nand4b_2 1 90dee2f90826a73904819f1f4dbd86cd8a1a33bbec4358d2caa7d25b7d589310
master sky130_fd_sc_hd__nand4b_4 1 e6db9136d9fca0697be36b6f2d129feae67bdca4444a4832a27a45383c42d745
master sky130_fd_sc_hd__nand4bb_4 1 8e2714485231facf2f495dc4fa6a7d8ae12a5972bb687b103bc4081f540d665a
master sky130_fd_sc_hd__nor2_1 1473 96b5ebbeea687438b54de95f38657da7975b172b49fb4897d7682794b16c4753
master sky130_fd_sc_hd__nor2_2 66 674736c06c2ca626a32f3c74cd974d5b2611b9606942578c4f30182bf02e44ea
master sky130_fd_sc_hd__nor2_4 54 33239ce4fbb64d7e1673ac7e0aa9faa996b3a3787be9272fe6c40e198128006f
master sky130_fd_sc_hd__nor2b_1 169 87cf02d7072157bb95406038d03f940da33798052cfc72b12a4971bdd31e6405
master sky130_fd_sc_hd__nor2b_2 6 81b289a9228f1834e539bf0f2ae15d45c371b19dd2275fa7303bb7fa88fa9036
master sky130_fd_sc_hd__nor2b_4 2 168896744ce0b248f32dcd8df163b746ca58815adf58f5763a48c04b854aea1b
master sky130_fd_sc_hd__nor3_1 106 3b42247dab28ccbf4eb405aa4a13aa911b4a77f8bd3dee945cce871926ef6231
master sky130_fd_sc_hd__nor3_2 12 bc41a4ffed2519ae2e706f67a5d5f1db612c38485fbaf0d3de2ee0299c229af7
master sky130_fd_sc_hd__nor3_4 5 473829cf06f6b4b8f5be10bb9d5a4ba716d9b120c582692177be1961caa60eaa
master sky130_fd_sc_hd__nor3b_1 17 ad6b2907290809e6455caad31cf97e78028ab9306409982967eecb341d180ab1
master sky130_fd_sc_hd__nor3b_2 3 09cf59c3fb2126245fff056a90b365819210507e504df3caf5bb15c3ed55ccf3
master sky130_fd_sc_hd__nor4_1 48 746427dac000e71592accd10ba9e82a122f6dab06d03918fdd64ba9afb344551
master sky130_fd_sc_hd__nor4_2 7 4997d87c7222016e2a589cf86bf468478ed01acc6af5ccfc2b7c92a284f4288b
master sky130_fd_sc_hd__nor4b_1 7 c7acf1afcb0a26ac3cbb7e24fc59041ca076f53bd64f49c15491c2eff0145d99
master sky130_fd_sc_hd__nor4b_2 2 119ed62eb1b9595cb7262a28bf18dbd54fd7ed9455bb60a5e47a24cf0db14bc5
master sky130_fd_sc_hd__o2111ai_1 35 14b6bc69b1916b3608f442564f262e0621b0b0a6fd56510aee7dac1edca26294
master sky130_fd_sc_hd__o2111ai_2 7 2293af42e64b0db84f272baecfabf5a42a909e75318290dfa1223048f9e88931
master sky130_fd_sc_hd__o211a_1 2 a74017879c42e35680584d754813502448cb74f0d1832ee3e5e6e417f3dc98eb
master sky130_fd_sc_hd__o211a_2 3 b8e52add43a0040b868ad6a2afb0e10457a7a20a0f24bca1977a1376287847b9
master sky130_fd_sc_hd__o211ai_1 75 b5225a8a96f49241138826ef88334a0b1e1e62ee542556c445a182298c1f37d5
master sky130_fd_sc_hd__o211ai_2 12 737abc9dd4c94b35f5a71afee872628287bbe84f412b3840bf37decd0ea7fc22
master sky130_fd_sc_hd__o21a_1 140 137ab43bd80961b9bf68ea1725767eb230431ad67e2f5fbc1705ef036be4b9a7
master sky130_fd_sc_hd__o21a_2 52 1e4202ae00d6ef026ade33c939c5cc9fcce79a4f6c15242072a323efba67dd42
master sky130_fd_sc_hd__o21a_4 6 a1d51e1e273edea901870610289534f9df13772081b43eafefedf5f4aa7a387f
master sky130_fd_sc_hd__o21ai_0 933 7fc002b388253834b3fdbcb90fa843f0b6f38efa1c6fc61da88090d4140cfb8c
master sky130_fd_sc_hd__o21ai_1 368 827537e469ba1d9ba62d04b0bb0cdf815e7dc9df69021718bdef491480b4d90b
master sky130_fd_sc_hd__o21ai_2 64 3c0745d340b3e07e54c403de4be0b15c862a3d81464a477c216f2582bf5e40bf
master sky130_fd_sc_hd__o21ai_4 1 37585c971ff34953cf78bec48085cd790637ccbeb94f6e9d71ed0ac8b1821ede
master sky130_fd_sc_hd__o21ba_1 1 8631afe95a54781d67f1eb23e21df781aa29604bea13633b94ed8a6fc77f913b
master sky130_fd_sc_hd__o21bai_1 36 276b4ed968ad5c19d6af8c377c06d0459410db5dde0a1b3ef81df93bec8b3dba
master sky130_fd_sc_hd__o21bai_4 1 f386a62afb307e031bbae1579a1c58966dc621f1dc83fb2d82c344b7abe47b54
master sky130_fd_sc_hd__o221a_1 4 f527fbedd46d742a9fac192b2d75ecf4b177b32dbe9e86e713c3fdb073404d0e
master sky130_fd_sc_hd__o221a_2 4 465af3cb8af8242ab5c12708a535d4237f77552740e2b8c196ca44f0471bb4c3
master sky130_fd_sc_hd__o221a_4 2 a53b0dd62ac7b35cd61972085876beff1d01cd626800c118f768948258e654df
master sky130_fd_sc_hd__o221ai_1 524 8cdeb0a01c1bd3406436603fa19f970ce32c1bc78affe0544dc535d8b1ca6977
master sky130_fd_sc_hd__o221ai_2 11 6ba8bb56150b38508a92350378817c91900aa10d741281dda56888746cdc86d3
master sky130_fd_sc_hd__o22a_1 76 1668659ad02d16827f1783d9da5e9eca269e91da5c969b64977b420f11dd822b
master sky130_fd_sc_hd__o22a_2 10 56860424819bb04204b3affa7e608cdab45508e1379b1b7c34ff7d5dd0d095fa
master sky130_fd_sc_hd__o22ai_1 812 dd9ffa46e77734284d82c293dfc8b03befe1a3a5b2d05e9cc08effaaa7bd5ac9
master sky130_fd_sc_hd__o22ai_2 34 6751b458b359fd187af85a4ccef7c4140ad220721f84b372e4846f0df0beca12
master sky130_fd_sc_hd__o2bb2a_1 15 6f676be9a6e71bb294db929a4ff51bae51e79e09471ed728d0ac5556052e71f9
master sky130_fd_sc_hd__o2bb2a_2 4 2e974d3d171050eaa850fc3ed7500f080647ad8cdcc1b7679adb5cbeedc6f080
master sky130_fd_sc_hd__o2bb2ai_1 79 6aad6d9f14f4552fda903072403f9e46d5ef89b6cf999c7e8e503e7e6ea688ec
master sky130_fd_sc_hd__o2bb2ai_2 9 bf9944a8632ea4d013d44b8690c5df96594111440c98ebf6968b852378f452fa
master sky130_fd_sc_hd__o311a_1 3 0d751514384a203cf5f4c06ff58a71848eb7b6176356b53dc3ed6b8cda2338c2
master sky130_fd_sc_hd__o311ai_1 1 69bf751f94433cdac5ca0a72af3c1a5c5268de18be63918de3028580a4beacdb
master sky130_fd_sc_hd__o311ai_2 1 dab8db5f947511efeab2983296a79f6683e5a81425535384b6ae16775e297300
master sky130_fd_sc_hd__o31a_1 5 df2e194ff00b95ead644e3862048b8591efcf644ddb4d9b7aee22262cfaee8ab
master sky130_fd_sc_hd__o31a_4 2 988c0aa45169b5705ce245da68a3d667ccf79aab1d7d69b3deedeb50d4e1aead
master sky130_fd_sc_hd__o31ai_1 27 b6ebc404c8a859ff54191b880fe9fbfdb490ee854aebef9f8c376e89b425cc31
master sky130_fd_sc_hd__o31ai_2 1 3fd96de9d6044b5ac7499f59a4430a9f984c4b42d6a582f20bce05931a42493e
master sky130_fd_sc_hd__o32a_1 4 78aa1afc88e42afcffb3f7d8be720fe79288b7df2c14b85d8a748dbcf96bce39
master sky130_fd_sc_hd__o32a_4 1 077251afd52aeedacb66657b93e01955ab0833867f58d0765e8ed274c6b9d6c2
master sky130_fd_sc_hd__o32ai_1 17 787aa707c8c094c19df0fcd43c0eadcd8a30bee9813be0d112448c52ad54b402
master sky130_fd_sc_hd__o32ai_2 2 d6928cd3748cdb44bf5659956f381e0b2345c533f9d0c5c90078d7651e351b1f
master sky130_fd_sc_hd__o41ai_1 2 7d5178e35c0be5a25c4a4de6192fd4318586cd42fff8bc2a3b48d274bb758b9b
master sky130_fd_sc_hd__o41ai_2 1 5ae683626baf95626f26aef9acaa605758453ec0ece3fa126aee53278a4ac23f
master sky130_fd_sc_hd__or2_0 86 4c0af926b625e58574a77ad7df4eff7a9a4b2b4e88f7afde3afe6ccc420eee79
master sky130_fd_sc_hd__or2_1 116 dce52f73393291356187b0dd0a71cd339ececbb65ce081058c03b985ba69144f
master sky130_fd_sc_hd__or2_2 133 5a22f8e6bb51f495bcf1324b6fab86c9cfe02516f62d06e281038916a8b5075f
master sky130_fd_sc_hd__or2_4 30 787149e04702108810acd30bf3cc02dbed0d0f26d13717cf0ddee4f762668413
master sky130_fd_sc_hd__or2b_1 2 d983cf22350b78efb80c5f8c41c19fe3570f972794ec52b24da9aaf2d26c0816
master sky130_fd_sc_hd__or2b_2 14 e21b39c2ecc24dc4a1e9566169bd9a18f124c6173d551977e04e303d4220ba82
master sky130_fd_sc_hd__or2b_4 1 df613c4084c86bae12811024df913473a22cf0edabf716ee66701e37b7ba9827
master sky130_fd_sc_hd__or3_1 42 61feb6af51c9916c15b736cd1127f19d4b62a642920c59a1a9d3d967b2214042
master sky130_fd_sc_hd__or3_2 9 d6836f434d241bd3e7d540b8e864cd3dd105b3470c4bdb5587c8bfe12dceef3c
master sky130_fd_sc_hd__or3_4 10 f2e655042946612fe1d0bd240f3cb7c9ba4f989813bfe779d588285a79252c49
master sky130_fd_sc_hd__or3b_1 4 e8a175b31e263b9b9bb76b27be41a80f61bdb14a1e649b01e9c05477715e40f3
master sky130_fd_sc_hd__or3b_2 4 d0da8f2634f9efac8b16b5e9cd69fd1e7fd1ce79d0efe53ba0e44d66add690be
master sky130_fd_sc_hd__or3b_4 8 24685a58e9c4f429375c5981f2fa08f35af609f27887284ec6e409af86044864
master sky130_fd_sc_hd__or4_1 39 4dcf7b2bc424195a37139ded604fcc6942bb13fa2f3c3ad4337cdbd5c701bac0
master sky130_fd_sc_hd__or4_2 3 a9af1b3eb72aca8f41176d1a319046600fce0858e5da11f74c045641631a429e
master sky130_fd_sc_hd__or4b_1 5 06ff9466e17052f0f7ccfdaf1b75eebfa0284c46c3f1be3cfb6ca944a89a44df
master sky130_fd_sc_hd__or4b_2 2 604c9ed17eed8ddd7aded793e3cce97ff9ea998612baa3fb8bd1ea6ee3696b03
master sky130_fd_sc_hd__or4bb_1 1 d4cf06484d76ec2a81a9a398f2e2ffeaeb404299d6161b1ec6ff7edcc8602baa
master sky130_fd_sc_hd__sdfrtp_1 2317 6dced7c5b2c4606848b4a156a527a888afa42c7e2f1fe328f7694d7fb028ac74
master sky130_fd_sc_hd__sdfrtp_2 246 57d83a5aa8bac5fa0696f4bf58bb207470dad55e2c8f5f43943c09eb6c9c1873
master sky130_fd_sc_hd__sdfrtp_4 14 40eb02eb257f172f0323fb49801c6b321b97d2221c33963042e7e89337abf52c
master sky130_fd_sc_hd__sdfstp_1 95 f87c1edd0901f78b15b572a89182fc8647bbe5b8e6acae2765499139d2bee492
master sky130_fd_sc_hd__sdfstp_2 28 6cd28cffe68c337abe84b6bf15f68b150663f7cea31c8ded6d6998b3fef9cf02
master sky130_fd_sc_hd__sdfstp_4 4 0ab04262eea54efdd2edc65ba640d2fa3347a372b47a3bc3043d33c37e69a7c0
master sky130_fd_sc_hd__sdfxtp_1 5227 ad5355e351fb10af3f8affa74bad0ec8100ba8e4c2b6369122ebcd27e79eb8ab
master sky130_fd_sc_hd__sdfxtp_2 255 d61a77a1800bbf02bffccdfad442b2c3b5cee9d2bf4eeba3da57a901159b0226
master sky130_fd_sc_hd__sdfxtp_4 26 8233065a7ff54f51cc7517e366477e3b49ce389dc5db711f6c55a074551a7197
master sky130_fd_sc_hd__sdlclkp_1 170 4f8def6ebbf1474ee54f4307f2559528a04c4ca22750fc8f3260ff750c30a0c7
master sky130_fd_sc_hd__sdlclkp_2 85 fd24153ff1316a3910c886599074783a02714e6c291bffe3b2d50d98c1f920a7
master sky130_fd_sc_hd__sdlclkp_4 134 6520a5c622e5f50b907805c39d3559db4a1ce7147f93b228c269bd9d6ae59cef
master sky130_fd_sc_hd__sedfxtp_1 478 909b46674e1ded1fd2e5a2e5b3d3d586f16804af99df0ab5f5bc87227bf1213f
master sky130_fd_sc_hd__sedfxtp_2 29 a22c5931be4cdd1329b4ddd416c9ce0aa9949e0eedb756a479a23e92bcc86b45
master sky130_fd_sc_hd__sedfxtp_4 39 61b55df08b39ea2b83e9676904d5dff243dbde7b1704cf9d35a041e698e1ceb2
master sky130_fd_sc_hd__tapvpwrvgnd_1 10579 94eda3b43209bc346fc72b91d405184ca24eb32ef219011e47f8d2ca1e25e922
master sky130_fd_sc_hd__xnor2_1 488 e47b3766ef137cf129f9412864ae0ca5d7ffdd5955c92c67d0caadb0fafe143c
master sky130_fd_sc_hd__xnor2_2 9 4a6949f21fb37a86c7187108425a0347a09b95311c150adcd073cf384173657b
master sky130_fd_sc_hd__xor2_1 495 0e7a5ce2937e8a73b186a686c5a80328fe532ebb76ad7e074ab557e93ec3514f
master sky130_fd_sc_hd__xor2_2 4 d7464437dfa5b46a9d025a15d4ba102d6ba5f4f7bc296272a7d5ed62b9687ef0
master sky130_sram_1kbyte_1rw1r_32x256_8 1 83101c80d785a74a6579933c38baff47afece5b37df22daf5365c018383a0693
master sky130_sram_2kbyte_1rw1r_32x512_8 7 8bb280989ddd21ad6ae3d217d12d942d17bc10eb4822e847105f6adc65bd78b5

[layers]
top mce
dbu 0.001
layer 22/21 3525824 444e85fd587730e1a8aa25d12a60af713c1c1083f1caf1626cf456c7e05c7015
layer 22/22 1015040 ee14ea55852e9c553d5d0db7f9c340a89b12766c4e9e8b6ca5c13893b71db506
layer 33/42 12226240 e8dab12b2b6b48d0e2b8fa105c894765e6dae2591712e3dea70be12213c90eeb
layer 33/43 15034240 7f8ae237162c8cf8a093d1a9aec50ecab4c1453d32877ad1f937629c40996fc2
layer 64/5 97351 b1859288ef91b5a78dab3f8cf010056a9b6cb367d487b517d0f88947da8e7060
layer 64/16 99107 c8e562728e7a041a1464e0dd8a465489a9915ea3fae736281db78496d37056b9
layer 64/18 8 04c533884ae0a5f6c0007efb777a8d3ea3904369ad9af7f7ff3b1670d05affd3
layer 64/20 429996 a36544342a6eb15b46eb8d5c1d2b9a4d6660dc4f0d101cd2f4931c2e6a7fc7b5
layer 64/59 97905 4907d6368236791476f2593583a0a2872b20a1d67cd908e72115630e238abaf5
layer 65/5 368 2f525d715ab0a6c9fcb9041f065e8eaab08b50659167ebc29d31215a1120b436
layer 65/20 2286628 28800f49d99b29530936bd00ef07d6db9872a10a77775db699a737c3e51baf29
layer 65/44 831782 25c89ff7f58286977e6c29b1643eda1ff10e7227cee2bc186e65e3dc5811fc09
layer 66/5 23728 bcac1ae02461d539a3fe01ca8b9fc4e148f66f182fe191d3ee5689bc4fd23f9c
layer 66/15 318 ed5de772115b7959d9ff32371f8d3558cb840e9405f6c6dee2e9e13bb2fe924e
layer 66/20 4636490 38b108404fd3e41ad9aea638dce3e85214419bac97548b3c5f9b5cb0cb0befce
layer 66/44 11377578 5f84ccbd742bbe4cc74506f9327f9a4c3664e9cccccacaf96d8fc766bf32591e
layer 66/83 4552192 1398cf817fa7879e058976f5ef9c4ea33dedb91e63b5bc66151084437a7a8c9b
layer 78/44 354539 030e3932fb4f0ccaa9511609bb12b6d1109917dbc2ee982051f59f86cab5abb0
layer 81/2 257920 30f24a795ef2e8925d4397a9c43376bbdc6629bbb4e2eb24c3bf3fb37b6b2cd4
layer 81/4 413725 e29a1c733b89111e69a8e9ab3871fffb99d895544c53c970238144e2f10a5c95
layer 81/23 155 d7dae451ddf85c80f1ceebc0b097c2f7a037fa8e7ca09764b01cdd13be5c787b
layer 83/44 6453673 330ea25ea832382e846fd8647b91ec46fbde4f4650579f1611ed890db1fc3078
layer 93/44 1466535 d8425d766ea4c423aa736a1a461cb98f60ea354c98924fb02e95f64d0d024f6c
layer 94/20 957887 75c6da6d8c8407de8617e1ebd0598484f27b0ac35f8effa37b6b9862289dd8b8
layer 95/20 1380782 ad89cb18cc8f8c3a60e62a38e5e792a5ad624334d87cbaadd21dee6266ffc20f
layer 122/16 99115 b4b17d130be8434263e41ace31105f794e0d761858c9f72ba4537fe391d9cb98
layer 235/0 1522560 b9422d06dfc2c38d787a65df3b1948370340f138b3769891ed3ecb339b9d2386
layer 235/4 580813 f59ff1b25fa214ddfe7e9090585354c8738c4581a1cf46d6fc3f4393e053e1eb
layer 236/0 36450 9497a0568df1106175b0402b8e9f0652cd772cd227df1e1a6af878fd1a3d065e
