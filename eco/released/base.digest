# Written by scripts/layout_digest from the final layout of the base revision of release 2.1.
[die]
design mce
units 1000
diearea 0 0 2288500 1432560

[rows]
rows 989 c21b682cc57fb14e8ed797a2c53cbb7f57e3cc651fa9a82b76d3723039e748d1
site unithd 989 687542

[cells]
cells 114150 4f419180dc4990ea521daa56dbbdf5f96f4d4eaebf9fe2ff6df9b50ab04b30b1
bucket 00 1702 8ef43c52f5455c156ff91041c9b80e6f9ab0822ff4a4fedfec603d8df4434625
bucket 01 1753 68c84b5a19107b0b13d5157301056c0d6bfbcb953175ba884782cfc3291607fc
bucket 02 1761 5e16c834ef02c50a4c88b270005745e4cf59868e3c2bad3011d1f5c5997d1338
bucket 03 1775 f1afbebecead8b223bbd149a078bf48f19a551bdd8ed50e053b1bac85fbcf5ef
bucket 04 1741 02430580e9c002c23960265e1ef50022554197465d9352bf18b400b520476c9c
bucket 05 1785 512b0ba5908f76ed613e48bde0c0437b27f40347497f106a819892c559bd8c1e
bucket 06 1767 dbaf2ed1c8e6192b3eb38f13380dbad3cee44eb3a670f005c481d6602169cdff
bucket 07 1774 3b8e970c80ee45279bdcbb11537eef3a81b613062413e59225996cfdf433c8ab
bucket 08 1781 67c9fe74a144ed30d71d8005d5660b6cb07c6e8b447c8f3b487ad8d571552948
bucket 09 1718 9442bc1c5962e7399760bd17aa6d678abe057c05f11873a8b47f5dd78a40cf8d
bucket 10 1804 509521662dfaf34a842a2b2fe604f169d4b9373b101202dbfac73790e42d938c
bucket 11 1743 5b5d69f8cbce583bb727bfeec5dce76e0639b0e564bdb4caef1e6571238d2bed
bucket 12 1754 fbd435153a2a83b925c0ce6ce9b963b76109d10dafc596dcd00fd1e34970cc0d
bucket 13 1741 8ef5a18ebf0c087219bd1db31e4bbe2b5debfb6f402e1197dcd21872b8eef3a2
bucket 14 1778 b12d8a5ac83bc7d94af03d14b49f2966daa9dd51eec5e0aa5baedd7e28c8b35e
bucket 15 1805 0e3400a4a02985ce4b403c946ca7f23e1181ad0b113a8fc3647b18fee18dfdcd
bucket 16 1761 84acbe8a6c1d0fd252b3fa6e9bc5c8e62131fc3d90cff2013e61d3c5cab03d28
bucket 17 1807 e82291568b38c64481e6fe905a13dec798613f0241312519caf9d0d060bfa9fd
bucket 18 1756 eb8709cad7ea03c210a8573a6e9c9302c2ba076b54b06636b072f36a9da33e23
bucket 19 1832 9c95fbcf65e033c9db69ba3b04b6e6bc0ea06e1e5c66b16bf63b5da4ae35f042
bucket 20 1784 13c0058de9c0a9952cb3cb6bc627fb80bf93d16f29c37b8fb78d3c3a9d0b6015
bucket 21 1746 9af1eb5da35f640f42006516c0f76f6afddb11511fcf88bf888e128a9e36ae23
bucket 22 1837 99e12a21669112daf56e31b9e34383d27184d760ef90a3d5012cf112f9e53675
bucket 23 1771 f68fbc15a2d5b9eb7e5d715460fd16b3f5576b49e8dbd58a42b8d804a5bf0456
bucket 24 1815 b203e8ec1b0a6414f38400e4f638699e6386b6c66d08d290aba68bd0d516a25b
bucket 25 1767 3cb45338edfc331d60ee32cff866643db1548f59b28b8bcb23a455963b53ad4a
bucket 26 1793 a16cc8d89a2a49ed29115567dc68404b1de6b1c91f37741074e9148bd681c914
bucket 27 1688 6a16f3f11c37919e44e2c2f443935c78bd6e1dc332adc34f4ff8f6329ee86dc1
bucket 28 1801 539a5136fe099fef708aedc3c9643ee1ff7f6a5bb9ae303badc0c550dc6d4f47
bucket 29 1799 ecf06d311fc59f7a8e6540dfab34678516e58c7b80884394dd7a09e91eb33c1a
bucket 30 1820 196fa1d0c557ebdfa69269a95dd0123430033b73f15c378ab395cc1b6d6427dd
bucket 31 1791 00eca2b8e226c871f24512c0f145b680365ca3b012dee44c6553979d57a7f81b
bucket 32 1719 64ac244c34cf962612a4cd3e5764be3d8cc46fb55f008995336b8c912e86fe30
bucket 33 1715 e7c6ffa70a6c58b6e5fe634fe120b9dee9f4f605043d5cfc0042a23b3c0282ac
bucket 34 1772 b80946a0b76e1314a2366e4e8fe85df33556c3a35318f21232126bce60eb39be
bucket 35 1853 430047c5b9498ce59904fd595ddbbdc6f208ec31021b435fb49cfd9ec2cea604
bucket 36 1757 4a1f2ba0ec3be7fef756e207181b94093404e7a25a9fb24819de0b87b4f33d7e
bucket 37 1826 1d697c72bd848a4077199cd009790fe2bd27ed1d3a2f9d5b63bf996edada7f41
bucket 38 1767 a5506a3a48ae5104ca307ce84acbf0947011d1f97a26452b6fd8e97bf2033217
bucket 39 1844 f0af41ec0330b93b18d456db6bf7d4b8f93a0f049155d86a32a610ec563a9494
bucket 40 1714 979726b3e00206af56bc33f9a3938f36fa76e0b04c0d18f072eaf8bcf5b85b33
bucket 41 1777 2f8beb8da200732809317d9095e7e995d411a4cac824ca497aa25791bee502d4
bucket 42 1759 b53890a2e60eb6734a0e0e25f22fe8a0209dd40a7d3982b13f8211042457e202
bucket 43 1766 0bca695c5c0b646e1a2397b3eceb5c580dc7df6ed1f2b11b5e389064e43b31a0
bucket 44 1779 da5b911ddbae72d3a6787580e69571e6aa1b8895e0cf8d569cf6f417d99dd593
bucket 45 1808 68631e388d2bdc31dcb478beba0771cad2c361372f79e78ecd60fab3d9bd265b
bucket 46 1749 957ff6bf45b099841219254ee4b76fe823a39a1ed4c579dd5ff7b8fd85e6d803
bucket 47 1824 5de6b10798ef86ae9d30f1778c4cd35ab2d0c349547ef0ffac85bad5125c16a2
bucket 48 1827 b8e539e6cbd63edc9b767c0055903044f42b91a8df5356d7ba0dd1b4879d0c5d
bucket 49 1782 dbd69151d2ce8ea16d72ee32dcff94af91a1f98a2095777743382817a1272906
bucket 50 1812 a5c95ba0c789a057f3ae4af209c02fb9470465998eb69c07b95290d456248852
bucket 51 1750 d1ae9249045d5a206aa2cd8aa13d4ba540ac355cb4b23fcc0b3c7da30bac0260
bucket 52 1833 005ea97b455eecae67127f32d46735db153cf6487a7fd7e6fc608bf56fba5cac
bucket 53 1893 e75a25bab0b913049fe6e2cbf5464782757ce571ba050933376dc9ce07ffea43
bucket 54 1893 d809ac7227d685f36bc080d5ed7473c7a9ac8828bae3faa99923c84261896b52
bucket 55 1766 7807672baeb407cf9db74abeb71f248f2ac47a000cd4902ce1eb601ef2fe4744
bucket 56 1884 5ec2516da64b8d10827f2094ead41af78748e7e8f33d24987d510089a6e66f77
bucket 57 1764 284eae3eee9491405362cd7b51acb7f8de90f8ff93bc053ac7d8c67d826cc599
bucket 58 1739 73617cf9a3f65ad0fc0a0ad92b3fe1698390ecec1018ad09cfeeb48e7ee13256
bucket 59 1824 0e1c04e0ad20443f74f2356fcc45d997ab0ebccae22b1f4a94dcde78f6b02f33
bucket 60 1808 6cbc60b88600f24c9c4cd0479c4e2147071041d20c893274c00479402da808bb
bucket 61 1762 b505165fdbe90e6a94ec27a3826b487b6acae423c1796e16a85686e8ec0700c7
bucket 62 1774 a3e82101dda4191a138f141a524364386e98116c4483c5844ae89735660205b6
bucket 63 1860 e152d46ca8d3e7ac705c96e36b5162fae9ab944808432660a44a8775c5aeb48b

[masters]
master sky130_fd_sc_hd__a2111o_1 4 cc89e03ce413ff0dc4bd4f552d6c9a6ad17e4b9970ec4dce92bc746135c90024
master sky130_fd_sc_hd__a2111oi_0 5 e3ff4028310e73de62afe40d63e6a0d513e39a037712722c44473c67c8f763d1
master sky130_fd_sc_hd__a2111oi_1 5 499a8c7bbe7301ca16aab98b4f05a863a232d7de326b6741ec39c27dd66976f5
master sky130_fd_sc_hd__a211o_1 89 09e11a5ea90d2d3d16bcfb031cbe4b43dc5465a0d922dff50e91aadfe8c716ee
master sky130_fd_sc_hd__a211o_2 1 36b67901d16a6e7ff522a3915e8591cf6ca37eb8ebe0479645ac5b4410f25753
master sky130_fd_sc_hd__a211o_4 1 110e37ed874af7726e359b8bf971dc0f286ab0ac457e567b9038ecca6d1b214f
master sky130_fd_sc_hd__a211oi_1 64 866e34b0e0f0eb8e26a354ab4043ef74a48e9238efdc26c9cab3f7a1c76e3ad2
master sky130_fd_sc_hd__a211oi_2 3 39494b137675b2600e5959cd218ca2842155e27e58d9c26ce7eb1e9f8fd88dab
master sky130_fd_sc_hd__a21bo_1 2 8646f536cc29b71af26794081c2f50d9f25e94db0c36207f6f5283a85e8caa49
master sky130_fd_sc_hd__a21bo_4 2 dca4ddb7238097e4d578ca55de3b08bf3c42f32d2b6d5847035d48fa26149785
master sky130_fd_sc_hd__a21boi_0 48 f5d34f55da0888ebd8c46da6cbb664c0ce274d2d42c22a18d6d320616a4f0d44
master sky130_fd_sc_hd__a21boi_1 35 9c07995d43017d8ab251d05df4dbeac20962eb65e34a85a95124b2323ff27fdf
master sky130_fd_sc_hd__a21boi_2 3 0e1628071d329612bc9ef7ff19f4bf239352f5cc0a2070b238c921933c5bc656
master sky130_fd_sc_hd__a21boi_4 4 60ec659332b2fbdb0ce16163d0798941ab10d7475d9632d8e47d9ff251f9ea5c
master sky130_fd_sc_hd__a21o_1 111 6924e9a44c49b8e144ef76fe9534ce85fc799181f238d3ce1f4dec681b8f598f
master sky130_fd_sc_hd__a21o_2 55 f511129666ec92b6d2c161189dd1dea71eae7226635d588c391fed23a6926604
master sky130_fd_sc_hd__a21o_4 4 5d792fadc94c32425d9fab1e5f0545fb1891f8c999240d9ade7dc5eae15bbad3
master sky130_fd_sc_hd__a21oi_1 711 436db5a5a3572f25b8c7beac647e47117a1ffa27598eb0f1a96f98afd6463c4c
master sky130_fd_sc_hd__a21oi_2 66 b385b46e4dfc18288216b9b89f167f7dceeb3ab1687b42688c4ff97ba0272872
master sky130_fd_sc_hd__a21oi_4 7 b57eb3c635f028c6d749fc4f11c392093fe9eb6d668f51bf631751f237d0c025
master sky130_fd_sc_hd__a221o_1 352 c8b9bc9d7b786d0be23ac25d0c82c36efce399ecfeff0ea61b78825f04b662e6
master sky130_fd_sc_hd__a221o_2 35 f934c8b63cdf6175cbb105387a74db4df43b2c3add2dc810458d60ac64792cd8
master sky130_fd_sc_hd__a221oi_1 542 6878446d8ef9e11e977f62a2cdbcf92f879686dada9e89830c115f619607de9d
master sky130_fd_sc_hd__a221oi_2 62 e15dee62bda49d4b023f7b37cb5638ceb83aca456252c1ab72cc39c838b83211
master sky130_fd_sc_hd__a221oi_4 1 d91451275843d3042c42d4c56b2d2c46989c77ec1c39c0c2bdb3c56ede25292e
master sky130_fd_sc_hd__a22o_1 1758 50cb486d5dca9d649579a678c9d891379d9c0b9a60472a7fef0bfbb0b5f9fe08
master sky130_fd_sc_hd__a22o_2 105 e207185ce34d6e20645849488da26ed1ed7e1a2e606dc4ffab64eacd5179051b
master sky130_fd_sc_hd__a22o_4 11 de85aec7ab1e602d2d4d77a218e4513c7b7b405ddd0094f9cc23cd27418de05c
master sky130_fd_sc_hd__a22oi_1 1868 c4e61eb210d68e6f8eae2f2db4dc2ad844daf9aa7cbea27dcf14c73965e57041
master sky130_fd_sc_hd__a22oi_2 21 1639ac14e4499e05b5267ba5840f3406adbafcc6db358978832cd2ea0e38a297
master sky130_fd_sc_hd__a2bb2o_1 18 334996a1899335636d057304ed2a51ff5a39d6fe7476b226b0504d219ead9491
master sky130_fd_sc_hd__a2bb2o_2 1 c64630fe73d8962401c77843c403b6b2a1ea90a8e633680168e873612d01263b
master sky130_fd_sc_hd__a2bb2o_4 1 df8fe6e0f5bf96141c3400ed6b386382ec5569dfd43fd65d303187a033c5a9c5
master sky130_fd_sc_hd__a2bb2oi_1 87 eaea8b15e9953e21987df56f5142225b88c2e32171294e7f59c1c9ccf7446fea
master sky130_fd_sc_hd__a2bb2oi_2 6 3c273d12de851daa6e07e9ba331cf5f455ffc3ab1586c6bdac01e8e20d701dd5
master sky130_fd_sc_hd__a2bb2oi_4 1 0b72cd137f636df6b97589015176eb5df7000d81c356dc89361f5b4aa8e0c762
master sky130_fd_sc_hd__a311o_1 3 8fe78df64f2703cb6596f5f0fab6df3f98901d42ce62d988ac6b63a7548f5689
master sky130_fd_sc_hd__a31o_1 9 e5e1a7382b0a15142d986bb40d736c3054f803d50d9108cd0c5199c10dd33fb9
master sky130_fd_sc_hd__a31o_2 2 afd9b82efadea56af8ff386224f34ca87f1046ecc64110f5c3574ed9f4583cd0
master sky130_fd_sc_hd__a31o_4 1 9d1297473ee05f5070e0deae5d581208cd8f1690b714b4268762bcb200ea607c
master sky130_fd_sc_hd__a31oi_1 54 9fd081dd4c236b0e7130e0968b2c1baecab1cd25e6fbe29b7dee6dd16dbffab3
master sky130_fd_sc_hd__a31oi_2 1 785c0caa6d829c98008e9d9da44bfc1f7581ae119d41a00886703262c52ef489
master sky130_fd_sc_hd__a32o_1 43 9cd71120c150fd28352caff516728f8cf8d89b916bda5ea171bcbf295fa4c203
master sky130_fd_sc_hd__a32o_2 5 21c1ec9cb95a8dd69bc45c20a7d3d94c96435ba6bdb1a376d609a3a5b01ac94a
master sky130_fd_sc_hd__a32oi_1 98 b1fb6d55a7dd83a1ca33ad24d6537fedcd9f8d85ba329c0069998a3c05a1c430
master sky130_fd_sc_hd__a41o_1 1 6f960470d2c58fdfa0b965af0eb2e838c5a47d7eeaf7163b19d6e06a30832d0a
master sky130_fd_sc_hd__a41oi_1 4 413b9206c999afd309912fdf2373168b14f035c152e555e214f2b31820f6a2cd
master sky130_fd_sc_hd__a41oi_2 1 a183d3dc7765101380160f6ec80e9585f2c64fc8da7679869e61c5fb7f575e8f
master sky130_fd_sc_hd__and2_0 110 a96b60b0690c17679cd4e98569e5d150ebfb0366476794d25f965f20b62ea223
master sky130_fd_sc_hd__and2_1 231 0346cd94786ac8a714af789364c1b107409348e115e60b3fe55d2cf5493d75cf
master sky130_fd_sc_hd__and2_2 104 d7d06770e3b38a456809662b8cbbe0521a77cabaf4f6f0f497b166afcb971ed8
master sky130_fd_sc_hd__and2_4 91 592391ddba9e1072b134dea9301e97c7e3606eae14341406170bda1443272de8
master sky130_fd_sc_hd__and2b_1 11 84eded3f4b13d4989145ca571ec9fd80b5dd2fe144bdbf3b1e56386a77acd0fb
master sky130_fd_sc_hd__and2b_2 16 0e4b7a97d4531d0bdde0fb8ebcf7831e6e663d6f3e054c40ed62aa6c4515bc0a
master sky130_fd_sc_hd__and2b_4 26 c4cbe635b61549a90168776b43f53420d3d1d736d2e16067c4e2bab6fc1aff7a
master sky130_fd_sc_hd__and3_1 95 2dd07abca3704bbcef545a3fc313e196c12c2be8b665d92ec4d48dee9774ea48
master sky130_fd_sc_hd__and3_2 13 47714d8a4c39cbe7802ac8bd4228b88f80c6509bf9cf2e39ecc001e80ffd38fe
master sky130_fd_sc_hd__and3_4 13 07f6c7d45fd6245abb058eaf4297ce65715e4f163a180ea3eccc7a5c8e3e02d1
master sky130_fd_sc_hd__and3b_1 11 51d213c30cad3b7f5d782b99e80897fc7e4b68ff68d142285927eb8821ec41dc
master sky130_fd_sc_hd__and3b_2 3 00a0c25e681085e17a313ed58d0f620ea50f40f329036ccd41a0dfdc0187b89a
master sky130_fd_sc_hd__and3b_4 2 997d014e93ef5ecf591ba96c1282221ef59d7cafb0fab93492bd8ad111e6ea3e
master sky130_fd_sc_hd__and4_1 34 95e38e8cd10baf2274a93d714bf6a160afe14329630164bb51face65490be81b
master sky130_fd_sc_hd__and4_2 1 a61e3ff55ad44a3615559c8f69287dc65c6e0b61a4f649e54c1b2c42f4ab65d2
master sky130_fd_sc_hd__and4_4 4 8cfa018ba8d31c3185c51d51924de439ac88489d72e7f29d3e0901b7ce5c7473
master sky130_fd_sc_hd__and4b_1 11 89b1a81e385cb4904813a119c2c8a003f6341755c7298ff951cfc7e7a76ff9f9
master sky130_fd_sc_hd__and4b_4 1 ac1ee1bf40800bbaf9b0dd379005ce8ff5b312a410c6f45c91bac7a13dd50194
master sky130_fd_sc_hd__buf_1 475 3e13225e8155e81b8694f7d5368d15824be060cf187a70e33e3007fbf55a79fd
master sky130_fd_sc_hd__buf_12 29 05a7c81311a5af243b804bf643ea702472f28d8b3f1337589a470f9fd581328d
master sky130_fd_sc_hd__buf_16 11 c15a95a30e257e61407de67acc4c340114537f197ff5b96560953926832c9679
master sky130_fd_sc_hd__buf_2 1102 e6858ef0bcb75176ebfe59e8ec904ab58d7037ee7a9752be34fc3024e58293f4
master sky130_fd_sc_hd__buf_4 588 38d86fc51504ff1372b1d9db4ff0db5eed394e1c8be7b944c0a5f8ac85e287d4
master sky130_fd_sc_hd__buf_6 121 048b8ec82e45bf96482cd2b19ae2c1ef32567e020a2fd1ae6d78b4814ee6e3a6
master sky130_fd_sc_hd__buf_8 34 71370855c748617186e042a31d275bb795b02fabf69b648aefa994a78b8228c0
master sky130_fd_sc_hd__bufbuf_16 7 a95625e3824dcb2be24b473db2148d95e49e75ae30d640a9490325862d02d288
master sky130_fd_sc_hd__bufinv_8 9 fa2610e8ff8aa0b52f2d6b9bbd319b95ab1686da49f01e60fb42260171e46623
master sky130_fd_sc_hd__clkbuf_1 536 dc8914a40ca450374c862fe3e89510d57064e14b5da67eab2dd0021fad180357
master sky130_fd_sc_hd__clkbuf_16 505 5a7b58233485a64ba8f1713e6c06b98c4dd068c7a6d8ef33b0f1c598b5ec9f9f
master sky130_fd_sc_hd__clkbuf_2 56 4ec9e2eb74e0ee037f86e1cd3aa4036c3fec652f0a5bd33873474f474ca898ae
master sky130_fd_sc_hd__clkbuf_4 61 aa4ca457b6ed25cbdaa26e7398378ca742b87f5ee7a714a66af87fedecce31f0
master sky130_fd_sc_hd__clkbuf_8 899 aeed72768e80704aa75d2f2c70fff41e1da1939f0d01b43836bfe473cdaba8de
master sky130_fd_sc_hd__clkdlybuf4s50_1 20 f5645449d1404c891c49f38035fbd1298eed201171b0e984126ffc5c60e0b676
master sky130_fd_sc_hd__clkinv_1 68 1dd5aba866fba34402e1bfe045b0b81fb4597a95229e06ed10966af7de3fe593
master sky130_fd_sc_hd__clkinv_16 2 0114cc13493efa6c3d18404086f48e2fc6fd6ff176104b6ad97bda1092f3578c
master sky130_fd_sc_hd__clkinv_2 25 662e7520bf9f8b4bd0be503baae28d10365a117de06cac12b58865ea7b685fe5
master sky130_fd_sc_hd__clkinv_4 32 ea82734a3a6f8f73404bfe8d8725ef4103b04eb3a33433075c42791cc92ab1e8
master sky130_fd_sc_hd__clkinv_8 4 63c79c3b6fc45d83ddcb34c22ccb9892cef30dc72f012f4e0ca883ca2877a829
master sky130_fd_sc_hd__conb_1 158 2b32bbde6851a184a29d82a9c1b62c8389ce7e5af0545a7277adacf74f55606a
master sky130_fd_sc_hd__diode_2 181 35309082177d34205fbc3e88973282703d52931c0c266fa0427382e0f985cd00
master sky130_fd_sc_hd__dlxtn_1 665 0bbbdf3099dbe55fbd5b165399f9a9966e0c6bbc8fe7f670a18db9fae2de6474
master sky130_fd_sc_hd__dlxtn_2 37 921b635a48d4b4152eb557ce3ccf43175a20905788a9f83dd546d1e81b3155b4
master sky130_fd_sc_hd__dlxtn_4 2 92e46582c6538bcc83b2e4dd334a6af8c686bcd1fcab9472b5f223edf96cfcbf
master sky130_fd_sc_hd__dlygate4sd1_1 4 5013e1e912dec198c2dbe17d1d7ee5304ad737b4a31535a2a386a476c9a674ad
master sky130_fd_sc_hd__dlygate4sd3_1 3 778d74585284ccf3b86e55d9509ac90e61626bede0cbf4a73fc37a0cf9036396
master sky130_fd_sc_hd__fa_1 761 b0de885f063c5f5daa4cf797a986a76048bcfbcc846b61b9cb60949ef7a2be1c
master sky130_fd_sc_hd__fa_2 668 925e3184f84be974f3d87bcda3c22acb968d82d062ec28bcd18222f55581cd14
master sky130_fd_sc_hd__fill_1 15631 57aaf410f679b06fed44486e2d3b769e5ae9eab78d382ba1a0de15f02702a8ba
master sky130_fd_sc_hd__fill_2 13504 b770374b158b2b4bd6a1f3f149942dec160d2ff38217fe8922dcd6c010e1f71a
master sky130_fd_sc_hd__fill_4 10751 3b7fead9bfbbf0e3f765d1d816400053f4a358482cb88dcaae6da1f389d172bf
master sky130_fd_sc_hd__fill_8 26294 a02a55d6adc39bc7306c7c24776018b827d7e569ee403bab281dc349e77d639a
master sky130_fd_sc_hd__inv_1 1759 a23edf5d6555bfb35b548458cbb38ce9e1f2d4df9d88cfef897e06735c723e2d
master sky130_fd_sc_hd__inv_12 13 70c49894d8aae27f8fb6f2810f34af3bd7063b428c18d74d0c3abf0497d35235
master sky130_fd_sc_hd__inv_16 3 7c8197710f6409ad084a16965c6965320b14144383530ae0d99a9e0d73b41d78
master sky130_fd_sc_hd__inv_2 778 6221b5fd73cb88575cf25a89f6ed4c0b635bafd91b410944d8f4da88984e0a89
master sky130_fd_sc_hd__inv_4 262 47506dea8f44478f31381142768fce0190d46ee4cdf31cc0375e778972a4800c
master sky130_fd_sc_hd__inv_6 66 84c49bbeb15b8baa8f85a2659d4caa1301517a4146b517e49e2df7df02225eaf
master sky130_fd_sc_hd__inv_8 33 4e41daef7583fa916c9bd634a76590df20a477d2d5349d2511367ad66987b103
master sky130_fd_sc_hd__maj3_1 44 c184997220d0c2bd68136d9d7af227690f8ce665f3a1db68d5909fd2ab0b1828
master sky130_fd_sc_hd__maj3_2 13 5d5a0dddff5ffcd450ef563f84dc57ae253553cbc62665a3990c7aa5cc5226f9
master sky130_fd_sc_hd__mux2_2 80 e341bae27215ee17ae009f0ce647632d0c635fb357302efd4d6ba19bc60cc850
master sky130_fd_sc_hd__mux2i_1 5 7b83cabcb944fa90070c82a10b2f55eb41933be919a9259501d7faa3ebeadf64
master sky130_fd_sc_hd__nand2_1 1954 5a4dae873e9c36cb497fe1d5a8b83f691242a0b3b3efdf1b8c09f1bc5af62829
master sky130_fd_sc_hd__nand2_2 249 2e1ef5c59e49028b77aed9b60662d0a06a68d56890d0b4d7ef1413eb6397d106
master sky130_fd_sc_hd__nand2_4 37 be0ec9bae756501688e0ef3c3cf0963ee62298ef2163ceb208813016aa59d4b0
master sky130_fd_sc_hd__nand2_8 1 90ae087ddb1c55a3c52298f87f9cc2050faf14fa1ecbf400cc63d770130588d7
master sky130_fd_sc_hd__nand2b_1 150 01897d130a5a8f6ed3ceed3d36a642f9d8e78e1f2b6e208f06819736c918c7d7
master sky130_fd_sc_hd__nand2b_2 8 9d4db0755d678ecb05deed468fc02fcbba547650f808f7baa82b81ab1e887bc0
master sky130_fd_sc_hd__nand2b_4 10 7d84703105c443fc7fe1d9fd8e0a6406b7692329ce32c1b4e5534e2b52ebf2cd
master sky130_fd_sc_hd__nand3_1 157 b056221db2ffab8c06ba0a9233ffc9e17acea02dd04c1de2b4da7669471f5f20
master sky130_fd_sc_hd__nand3_2 16 0f1c30ee94bf6d8766206dd6046ba1fca19823560cd19d28625965fcab8dabe8
master sky130_fd_sc_hd__nand3_4 1 e949e7c3f4ec29b458786ecf1c80ccfc5a47ae3cf52d7b4eafe4ad996ef5b470
master sky130_fd_sc_hd__nand3b_1 17 ee786ca8a581c2a03477e2acc5a698ad021bf85742bd1f9194255142e98aa279
master sky130_fd_sc_hd__nand3b_2 2 377825fe666237aa03b4e1f8b61aa729136307f4f3db72b2626f885fe261fedb
master sky130_fd_sc_hd__nand3b_4 2 11cfb4b875533ecc8c92f90fed7c4d42550f82c1dfe22b03e9b22619018ac9cd
master sky130_fd_sc_hd__nand4_1 389 bac5acae8e10017183b48c88566851055785c2d0a73faf852669bdb813fbef75
master sky130_fd_sc_hd__nand4_2 31 4d52c6ba0758acf6a024db004c1df2c418319807a9b06a6b818218cc8c5e9411
master sky130_fd_sc_hd__nand4_4 1 03cce97918f8440b1bb2f7e1ae8d64154b79278e4272c5504521f05c5037077a
master sky130_fd_sc_hd__nand4b_1 15 7af9f4315109f3744218e62d1e8ff67ba14a9ce54928bb76fe4ab2e781d7df57
master sky130_fd_sc_hd__nand4b_2 1 7cc5c6124290ed67e574ee987c56d7f085194fcd3f1df97d7a8e6f7cb8ac02e6
master sky130_fd_sc_hd__nand4bb_1 1 e578c060138de2299f6e92bda21d98451dc5086d951d3b5afea78f4174f348d8
master sky130_fd_sc_hd__nor2_1 1436 ae6705831f340913e70da2ea46bea95516a992abbef25e777148998aca5e7139
master sky130_fd_sc_hd__nor2_2 101 077cd503630a0824f6b66caa13d67b11c63c62732fcec0fa98a2f96ae168eaf6
master sky130_fd_sc_hd__nor2_4 56 d1f84d277f91defccb1ec672a6d1961540322d3b8a3c45eef7404c26cbb329fb
master sky130_fd_sc_hd__nor2b_1 164 660123c7b16f48f1fc6234ebd06200c511604f211e7706b3db4ec73c44c4a3b8
master sky130_fd_sc_hd__nor2b_2 10 a64796c6bcc257779e9c03956547059fa120a6672c4d367598b743d9abaab9c7
master sky130_fd_sc_hd__nor2b_4 3 eb7d0f0808087e428b1961560c7f0a02a0eb958fe6847a39b433590f91f3a89c
master sky130_fd_sc_hd__nor3_1 105 92c6f0de7e582467cb7190eb44927051bef8b84d3e6fd8c45f3ccde9912ed3a4
master sky130_fd_sc_hd__nor3_2 11 40e7dd44c3408b091fef440a629f8db452ac33087205e8523f5edfd861acd1dc
master sky130_fd_sc_hd__nor3_4 7 7e7613cda88cfb4b9cf1a62334fe751eb29c69e552d422cf8d90f874f6965706
master sky130_fd_sc_hd__nor3b_1 16 d60832ddcf955299d198aac853577bbbc9e19f02cfa719107329376596812fc7
master sky130_fd_sc_hd__nor3b_2 4 594cf20728bf61281e93a40c7548f082e7b5a94cae2cc95f6b6a503953c7d112
master sky130_fd_sc_hd__nor4_1 51 5e8a1a9fb0204239777279a2dbf84cb4d67ae56e5f622de18cc1ba157fb38735
master sky130_fd_sc_hd__nor4_2 4 5869c45a7ed18c49d5ab320c2fac27be87865d21285f863ca8b290280d53f3f4
master sky130_fd_sc_hd__nor4b_1 8 f132dd9f164ce32c3dc1603e7119b4d2c019f407b2658b2dde9741bcd8ee5486
master sky130_fd_sc_hd__nor4b_2 1 1b93855136840d59ccb7c69b6486a284299a038ad1d1d233f78f26c26dcd4aca
master sky130_fd_sc_hd__o2111ai_1 35 801ccdd8cb446c73b30c384ddb4da44da1169d2505e869eec3b097545a52c520
master sky130_fd_sc_hd__o2111ai_2 7 ee4dd8acc6df223f5fe208c5c434dd00be8eb619f286ff0cde1a66d0066a1dcc
master sky130_fd_sc_hd__o211a_1 2 a47e83bd67a3e57d3a7589305912262cf8e62565a8376d7398a3400dc428a2b2
master sky130_fd_sc_hd__o211a_2 3 3fb05be6cb0968e62ba82827c931f0037dfa191652f9060f2ea78e93b00777d0
master sky130_fd_sc_hd__o211ai_1 79 e6bf436745e6278767ffc74e9d6abe8a619cb7b283180cdf98bd08e8ee217eb2
master sky130_fd_sc_hd__o211ai_2 8 ead32a5feda8313c2c80c872bbc3db5a242fbe89f1539dbdf690676b33960e9d
master sky130_fd_sc_hd__o21a_1 133 bc87d9ea63adb874b46e464613d0fa5511445ab9e69795edea60cb3423533456
master sky130_fd_sc_hd__o21a_2 53 902392794ee7e18981884c419e6ca1feef82f62f3525bb9585c4c54058772c86
master sky130_fd_sc_hd__o21a_4 12 7de76e304e538da20d5a6e26cb95ffd7367e37c25166bfa3fe156ab7bbde06d1
master sky130_fd_sc_hd__o21ai_0 914 29d50e5d167adea52005b11ea67eafe2be1e65b4fac125cca3e597e132d70bec
master sky130_fd_sc_hd__o21ai_1 351 e54580ad58a08050ed361bb48806295f260cd2b573f5c82cd189df5463db36e2
master sky130_fd_sc_hd__o21ai_2 89 ac9a9c28e8f6d9b7618cd177fff71c50b7a8075cecbc6b27e314e0f3857fe1f1
master sky130_fd_sc_hd__o21ai_4 12 f481fa265718651adae6a6ad410830931e8709c3608dba4bcd001b1256ef6d24
master sky130_fd_sc_hd__o21ba_1 1 870fe21a9fda151df08b3768f73c9ca4b2332e330ec065e0de5ec82261a3566b
master sky130_fd_sc_hd__o21bai_1 35 87d87e0cde6415efa762572d6c77f1f995a06293d34d1daa871a95cbb5b5131c
master sky130_fd_sc_hd__o21bai_2 1 8aa147fbc2cdd827d5977b9f9d3da9196f4b0b32c9cb869429616dd751c820c8
master sky130_fd_sc_hd__o21bai_4 1 7c93c6989752b9f9a18f4ea1a545eb513fa8299a8b1f1be6272f4931295a4121
master sky130_fd_sc_hd__o221a_1 5 5310c2058065a912348f320033d977f0102c9eb9d167a3b9f0224686734df019
master sky130_fd_sc_hd__o221a_2 3 469279075a8d90960f840771389445c34ebb97d5987ad2a64f9b0ba740541cf3
master sky130_fd_sc_hd__o221a_4 2 63ae4a0734b19cf762310eaf2b23635a20574e7fb6bde429764552e2608e448c
master sky130_fd_sc_hd__o221ai_1 518 b73b4098629a4f5adb5c05b3092d50ba8018641b97245cad8b496f1a38860086
master sky130_fd_sc_hd__o221ai_2 17 81bd8fee79acb747e383191fe67561b105c5fe5adbd43bfb0635dec6ab26440a
master sky130_fd_sc_hd__o22a_1 72 d9702d9772487e075cc940f446ca61c96bbc7c28cec409712844bedf72d146c6
master sky130_fd_sc_hd__o22a_2 12 03203b9d7e43ca41a34ea3d86fe8e7353dc7bf7e2765a746c9506d6d79707905
master sky130_fd_sc_hd__o22a_4 2 08d00f07db486ab48a536788f105a65f116e74e29ea4eead62924e2de8b01819
master sky130_fd_sc_hd__o22ai_1 795 c9a048e73db1353669147c7ee4efffc761ff9bdf742f39f3c556304ece8b9387
master sky130_fd_sc_hd__o22ai_2 47 1d821018d3c5d891ac19aac6d8fd4ccd425e4a227330e6ba6c45692837958f53
master sky130_fd_sc_hd__o22ai_4 4 ddaf360d099861dd700e78de533fc6f1b07f71c0ebfa1f738137a41fc97c4773
master sky130_fd_sc_hd__o2bb2a_1 14 220d85c95027916a69b119d6ec1ba5be8f9de7fd3f501cece49891ac60d6f28d
master sky130_fd_sc_hd__o2bb2a_2 3 c67d496d90283e41fc356a82628433baddc23d50011cf0159acc9a79b3f37c17
master sky130_fd_sc_hd__o2bb2a_4 2 98792cebb8821cb1c590bee4bdc5164b8806aca96946997acb9d78c6a123d097
master sky130_fd_sc_hd__o2bb2ai_1 73 3ba6aa0ed7f0553a490cf7c994efb71e455ffef256ca6661f4998c51d5f4b71e
master sky130_fd_sc_hd__o2bb2ai_2 15 64c49bfa85c6874a7f1b6356ec8940224d85265a9547e886f2a1dd6b5eef2a27
master sky130_fd_sc_hd__o311a_1 3 a9d967eae43b16dd90f37df08dad149a94d67f6a716e5c0bf736f52329e6f80e
master sky130_fd_sc_hd__o311ai_1 2 c84e5a403028d3edb9f9d000b3e137a94eee6ea9a8c11c8694a1bad196d38f4c
master sky130_fd_sc_hd__o31a_1 5 3ff773c541ea553ce1010b63572ec9f7547fc1f53e5f4a27f0607e71e1bf9d7f
master sky130_fd_sc_hd__o31a_4 2 fdc9c821fae5a6e2b88fb056adee2296cd85a61f970431810f960fc99cbc45b4
master sky130_fd_sc_hd__o31ai_1 25 0cb3e16d228fe20a99f5dc42258536a1275a390a3fd2c5c73d2f2f5592193181
master sky130_fd_sc_hd__o31ai_2 2 1954f6a37cce87eee882b682f48fce27488c01f005bd888ff83285718fd4e066
master sky130_fd_sc_hd__o31ai_4 1 2fb29166897eeef7b97144d4e8e83f9b4540871a5b40a92315d408047542a773
master sky130_fd_sc_hd__o32a_1 4 9d91f997fc14c3bc1a7a8036bbbfddf7321f7f887836c15298b9fc6bfd62b3be
master sky130_fd_sc_hd__o32a_2 1 ff6e51d580ba7f17fc07d61e28ac339a006b12d61072c30ad1e9b852b0dd9cf5
master sky130_fd_sc_hd__o32ai_1 17 02f8f210dc2e45ba9425d87f1216129a92df5819f5fd6d2ffbaccf3a6842aa2c
master sky130_fd_sc_hd__o32ai_2 2 6d5b2ac89a0046c41f88b97a65c6590fed8a3d75d94eee49b168603c841c8b06
master sky130_fd_sc_hd__o41ai_1 1 26d89d864a78abfd9363310fcc296d3b43eb6c7489275650713cf19a3266b475
master sky130_fd_sc_hd__o41ai_2 2 d3a59c5955b7dc97cf388d8fa6f17423ad94b99be2f32189a69a99b794764146
master sky130_fd_sc_hd__or2_0 105 41ed026066510e1e3910646d3e12a9327cb0503e85a7f96e1eec7954c4caf205
master sky130_fd_sc_hd__or2_1 91 61ecd15d04d769e65c2d8cce09d1f3dab6b7eea55cd1536defcd3c55e6578e78
master sky130_fd_sc_hd__or2_2 138 5bc79a7e37b77cd98f5799b54376ee05777bc361799d699de925800e4405fae1
master sky130_fd_sc_hd__or2_4 31 9a6fe53b91ec4fb574df8f712b173fca2cbd7eab813bdb5b17236b09d5e48ea5
master sky130_fd_sc_hd__or2b_1 4 187d9d6ba3bb3502eb7ebf6ff3dff0be9e57010f364a67dff5d4e3b4d7104f06
master sky130_fd_sc_hd__or2b_2 11 6c566b4fad705f752e512e6daf65bd6ac569f3cddf788711da5be4f85a45dade
master sky130_fd_sc_hd__or2b_4 2 a2aa0f25793a31ea0a2520573c1da937eec3f8427cfcd4345efa91311f45a665
master sky130_fd_sc_hd__or3_1 40 090ac6a7b0e1c373d22145cd9b62336da84182d6d6511627d27bd4fa68e57802
master sky130_fd_sc_hd__or3_2 7 e1026156a11b953d80a84f94f1fa8282c4c74beb325ff948eb87f4476c11d5c2
master sky130_fd_sc_hd__or3_4 14 f503b481afb4a83090f133aabc596b29a7f7b7a5d221c33053203f8fb242b12a
master sky130_fd_sc_hd__or3b_1 6 4028a16b2e153888258a83754e60d83a5fc8cea83f715e998644a980f8e155ea
master sky130_fd_sc_hd__or3b_2 4 e301678b87732569335a984bf8cda74571dd3dfce5c73da880cd8c1056f9baff
master sky130_fd_sc_hd__or3b_4 6 3b81f0cb58c41c71c853d2105ba27e30f84d4b98ce675207aa0cd10f5f02d441
master sky130_fd_sc_hd__or4_1 35 809eec547ce028ae002070b90f16409525becf584c0ff582359ef514cf3c2800
master sky130_fd_sc_hd__or4_2 4 54492ddbcd019d918058f8b4c298419ef34715586daec503d7914e3a757839c6
master sky130_fd_sc_hd__or4_4 3 714628250a0a413a770887fa27d25b863ca2ab7b79781426e156e11776a78b6e
master sky130_fd_sc_hd__or4b_1 4 347e6a3b88e5f270f627dacbc187dfdb16d9e9203d84fa6f5e5061f7ea7db84e
master sky130_fd_sc_hd__or4b_2 3 8914746c1df83ad90ba0c70680b0be20eec1bbc33e2a07840f0dd8380e3d3bf1
master sky130_fd_sc_hd__or4bb_1 1 e7c954a0d85d7a9c9136681d1ccc1a1ac6b46ac5cb02e98666a343e52a145c36
master sky130_fd_sc_hd__sdfrtp_1 2281 57dc7b5bb7423ea6f67a491cd59bf813377d02c33cfa8d97d492f920c64bf588
master sky130_fd_sc_hd__sdfrtp_2 268 adf3fbc93e2f92f95a02d94591676890387b88d4f3666011d4c778fa5de12fc9
master sky130_fd_sc_hd__sdfrtp_4 28 48fe23ae043210d29217e19eca0418b130ca4959027edb0c6c03065520e1127f
master sky130_fd_sc_hd__sdfstp_1 92 814b81d148d5f19f505f47ab095ad14de2528bd05d80d983600f3ea5b6f1d80e
master sky130_fd_sc_hd__sdfstp_2 28 9746417f53ba966116b1fb42c34826ad19265b063125f355f999c9028014f5ed
master sky130_fd_sc_hd__sdfstp_4 7 bd73a80254827b32eb677cb0fe8b754307544ac7d02762aa76308a6a2002e1e7
master sky130_fd_sc_hd__sdfxtp_1 4981 22388a578b84f4cb7081b119cb6dc322eee719e884b621e716c199dcf7d1f545
master sky130_fd_sc_hd__sdfxtp_2 482 8cbfe3feb25468ecd9de8f65ce7a696b145f8479ac4ec4e91719e2205d235ef7
master sky130_fd_sc_hd__sdfxtp_4 45 da5a4cdd345c2b74f5feca97a878d28966293b26a7ed563e8a5a9d4778360409
master sky130_fd_sc_hd__sdlclkp_1 115 8b5a7e413620334c0e36f6143f9a006b93aa4f5d7cde66abc4d542cc8b6f2fae
master sky130_fd_sc_hd__sdlclkp_2 124 10af2e23a349f22a3ef5cb58197f1cdc47c50364db7c41a16f0bb45d724516e0
master sky130_fd_sc_hd__sdlclkp_4 150 368439442bd055f80ace6ba70c3c307ab794fcdff75cba2f96d0d13b1c76b875
master sky130_fd_sc_hd__sedfxtp_1 433 9309209ea99412e73f9206f75f08120710ba4f3a5a25565b3a063f4f994de6a0
master sky130_fd_sc_hd__sedfxtp_2 55 3a4838ba62367249bc97768464177dda078799f4fc52aafd806606f9a045b4d1
master sky130_fd_sc_hd__sedfxtp_4 58 a72a7d95782e546daf364a84f86f951b6a3582998e2f99e904f6ef964c2d45e1
master sky130_fd_sc_hd__tapvpwrvgnd_1 11697 acaaccb5b0b671403000244dfce77c0329e2b64238697ee0b5549901780895d1
master sky130_fd_sc_hd__xnor2_1 486 add4aa1ed4959e154754b6b4ad428f4fa0b07265ac98e94184a2c0042a3b6a36
master sky130_fd_sc_hd__xnor2_2 11 c07d9330129af82c7a0a86199188b4c2a41880d5b7fbe067afacf7302ea2a165
master sky130_fd_sc_hd__xor2_1 496 9019c2ff4efa8c0a79475edb5f66ebe2c78359b59104a1db1932f2fbf8fa69b8
master sky130_fd_sc_hd__xor2_2 3 8d3c02f5330123ae29c68bc82631eede82d08116665ee992c589bdf4a47ef5ba
master sky130_sram_1kbyte_1rw1r_32x256_8 1 83101c80d785a74a6579933c38baff47afece5b37df22daf5365c018383a0693
master sky130_sram_2kbyte_1rw1r_32x512_8 7 ecc031c4d1e92d14866412768be040fffce9b48abc8ee69bda9590a0d8c7ae2f

[layers]
top mce
dbu 0.001
layer 22/21 3525824 6edcdfda9edfe2dbce0c19754ef9911877df3853beb5951bdaf719e255118b16
layer 22/22 1015040 2666d773521712b88c1f00f6d2f3290f022307d31d4da1311372842d5966fcd2
layer 33/42 12226240 c47379db48669c898b2e0f721ff9bbdcf000fca05da452176d4e431d86a72730
layer 33/43 15034240 61d15738f4d34cad5640c788e24e1857f28c8a38c4c03f4af06f7f6fd1eeb93d
layer 64/5 109669 13ec96c2922600a6ed3de286680c9a8392c9e434c656f66da8937eaf89ebe5e9
layer 64/16 111428 5be1412654ef7f465d1973e68a9188e91d5d2a04ef07f3848909a4ce4ad2b1f2
layer 64/18 8 48ecfab55c1628e4b4b14d4ea7415ca5d1d5883d62235dba324842040ca767b5
layer 64/20 443545 5914fc67ab81a119ed84128b7200a2debfe45e98f444c3306c9105e0fe76c77c
layer 64/59 110224 e947b5abf7f149739ec362c131ba1eb71186e84d1038e9b7c9416b764769731a
layer 65/5 368 5ebde9e25dcc42a8ff7e3e5f8adb31e16d2a8c984c6716e0854f17b6c561cce8
layer 65/20 2286233 db488d1a764c0ac2d38d62f85d76fdec959f3861a2f36a04c7192ff93d570119
layer 65/44 834018 fa8210c5ceba6c5c68c6377f03481ee634c2e88af5ad6609e6ce4e85c9669570
layer 66/5 23728 03ceb7d72f32453b0c44361ef11ab3d38fa2c658e668e907f1dd079c9d8f649e
layer 66/15 316 8f73652406b90992c07ae67da307673aa0342ca3088c72188abede1ba02c5049
layer 66/20 4636255 943c233c1ecbec0346636266de16b72c898b9eb2c72e989510dcc8e0f33410ef
layer 66/44 11374868 cc551dc91bc72ac8889750a9b76d697deefcd18b31d976dca92280df96443b30
layer 66/83 4552192 440cbdd3d0fdad78ce9b760e8c48e851e2c09e5f18abf447e9abb9232f25631b
layer 78/44 368168 a48ab136e62ed8060ef46380e9bf86b7ac6f053ff3e1937e55adf8d666606964
layer 81/2 257920 48c4fa6f1f0214f83f353fd7680e185c356379203f593d0335c0d2cbad437ee3
layer 81/4 427274 920d2b2522962a3afaff9651e7aa6c859133b394e6cad732652b09b051c60d42
layer 81/23 181 a1697911b30e408227d8066c996bfd7aaac824f5cbcf75cf51fd3d1356cd4b6e
layer 83/44 6467218 ff2a0db1fa2af3183083eea7b11292afb8dbeb3af38a9f569985c4214657b12c
layer 93/44 1481202 710dd5dbf4b8972f9cd509608eb298c367a4cc076ad22194e9feb48e90e8ab51
layer 94/20 972554 32af25029240abcaa52d953375c5f21b84782e6e99d1f8eed2023ca2d52935a7
layer 95/20 1380551 198e20c117117f4a85e5539b839692417382d63e9fe5540f647c665f46a2d8cc
layer 122/16 111437 e8f0d5b2c9bda18b8200cc87e11dde8adaff2a2022d73dfbc3bf7dc2f9428d11
layer 235/0 1522560 9e664e14a54c9b76abd69959adcf0d55ae8352d1c5736fb5efb6016cdf02270b
layer 235/4 580813 ef329f1b61b103107965faf1b62ee1adb5e2cefe718696d6a2fe28d9f4b4f340
layer 236/0 36265 2e13a9241f4e18cb422da1ec2576b35ce71b5fb4214d32844d274a8212d0b636
