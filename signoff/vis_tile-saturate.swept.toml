# Cells of vis_tile that the release 1.1 ECO sweeps, written by make saturate-swept from
# the ECO's list; not edited by hand
[frozen]
except = [
  "_13063_",
  "_13064_",
  "_13067_",
  "_13068_",
  "_13069_",
  "_13072_",
  "_13075_",
  "_13077_",
  "_13081_",
  "_13084_",
  "_13087_",
  "_13088_",
  "_13090_",
  "_13091_",
  "_13092_",
  "_13093_",
  "_13107_",
  "_13109_",
  "_13112_",
  "_13117_",
  "_13118_",
  "_13119_",
  "_13121_",
  "_13122_",
  "_13123_",
  "_13124_",
  "_13125_",
  "_13126_",
  "_13127_",
  "_13128_",
  "_13129_",
  "_13130_",
  "_13131_",
  "_13132_",
  "_13133_",
  "_13134_",
  "_13135_",
  "_13136_",
  "_13138_",
  "_13139_",
  "_13140_",
  "_13141_",
  "_13142_",
  "_13143_",
  "_13144_",
  "_13145_",
  "_13147_",
  "_13148_",
  "_13149_",
  "_13150_",
  "_13151_",
  "_13152_",
  "_13153_",
  "_13154_",
  "_13155_",
  "_13156_",
  "_13157_",
  "_13158_",
  "_13159_",
  "_13160_",
  "_13161_",
  "_13162_",
  "_13163_",
  "_13164_",
  "_13166_",
  "_13167_",
  "_13168_",
  "_13170_",
  "_13171_",
  "_13172_",
  "_13173_",
  "_13175_",
  "_13176_",
  "_13177_",
  "_13178_",
  "_13179_",
  "_13180_",
  "_13181_",
  "_13182_",
  "_13183_",
  "_13184_",
  "_13185_",
  "_13186_",
  "_13187_",
  "_13188_",
  "_13189_",
  "_13190_",
  "_13191_",
  "_13192_",
  "_13193_",
  "_13194_",
  "_13195_",
  "_13196_",
  "_13197_",
  "_13198_",
  "_13199_",
  "_13200_",
  "_13201_",
  "_13202_",
  "_13203_",
  "_13204_",
  "_13205_",
  "_13206_",
  "_13207_",
  "_13208_",
  "_13209_",
  "_13210_",
  "_13211_",
  "_13212_",
  "_13213_",
  "_13214_",
  "_13215_",
  "_13216_",
  "_13217_",
  "_13218_",
  "_13219_",
  "_13220_",
  "_13221_",
  "_13222_",
  "_13223_",
  "_13224_",
  "_13225_",
  "_13226_",
  "_13227_",
  "_13228_",
  "_13229_",
  "_13230_",
  "_13231_",
  "_13232_",
  "_13233_",
  "_13234_",
  "_13235_",
  "_13236_",
  "_13237_",
  "_13238_",
  "_13239_",
  "_13240_",
  "_13241_",
  "_13242_",
  "_13243_",
  "_13244_",
  "_13245_",
  "_13246_",
  "_13247_",
  "_13248_",
  "_13249_",
  "_13250_",
  "_13251_",
  "_13252_",
  "_13253_",
  "_13254_",
  "_13255_",
  "_13256_",
  "_13257_",
  "_13258_",
  "_13259_",
  "_13260_",
  "_13261_",
  "_13262_",
  "_13263_",
  "_13264_",
  "_13265_",
  "_13266_",
  "_13267_",
  "_13268_",
  "_13269_",
  "_13270_",
  "_13271_",
  "_13272_",
  "_13273_",
  "_13274_",
  "_13275_",
  "_13276_",
  "_13277_",
  "_13278_",
  "_13279_",
  "_13280_",
  "_13281_",
  "_13282_",
  "_13283_",
  "_13284_",
  "_13285_",
  "_13286_",
  "_13287_",
  "_13288_",
  "_13289_",
  "_13290_",
  "_13291_",
  "_13292_",
  "_13293_",
  "_13294_",
  "_13295_",
  "_13296_",
  "_13297_",
  "_13298_",
  "_13299_",
  "_13300_",
  "_13373_",
  "_13374_",
  "_13375_",
  "_13377_",
  "_13378_",
  "_13379_",
  "_13382_",
  "_13385_",
  "_13387_",
  "_13391_",
  "_13394_",
  "_13397_",
  "_13398_",
  "_13400_",
  "_13401_",
  "_13402_",
  "_13403_",
  "_13405_",
  "_13408_",
  "_13413_",
  "_13414_",
  "_13416_",
  "_13417_",
  "_13418_",
  "_13419_",
  "_13420_",
  "_13421_",
  "_13422_",
  "_13423_",
  "_13424_",
  "_13425_",
  "_13426_",
  "_13428_",
  "_13430_",
  "_13431_",
  "_13432_",
  "_13434_",
  "_13435_",
  "_13436_",
  "_13437_",
  "_13438_",
  "_13440_",
  "_13441_",
  "_13442_",
  "_13443_",
  "_13445_",
  "_13446_",
  "_13447_",
  "_13448_",
  "_13449_",
  "_13450_",
  "_13451_",
  "_13452_",
  "_13453_",
  "_13454_",
  "_13455_",
  "_13456_",
  "_13457_",
  "_13458_",
  "_13460_",
  "_13461_",
  "_13462_",
  "_13463_",
  "_13465_",
  "_13466_",
  "_13467_",
  "_13468_",
  "_13469_",
  "_13470_",
  "_13471_",
  "_13472_",
  "_13473_",
  "_13474_",
  "_13475_",
  "_13476_",
  "_13477_",
  "_13478_",
  "_13479_",
  "_13482_",
  "_13483_",
  "_13484_",
  "_13485_",
  "_13486_",
  "_13487_",
  "_13488_",
  "_13489_",
  "_13490_",
  "_13491_",
  "_13492_",
  "_13493_",
  "_13494_",
  "_13495_",
  "_13496_",
  "_13497_",
  "_13498_",
  "_13499_",
  "_13500_",
  "_13501_",
  "_13502_",
  "_13503_",
  "_13504_",
  "_13505_",
  "_13506_",
  "_13507_",
  "_13508_",
  "_13509_",
  "_13510_",
  "_13511_",
  "_13512_",
  "_13513_",
  "_13514_",
  "_13515_",
  "_13516_",
  "_13517_",
  "_13518_",
  "_13519_",
  "_13520_",
  "_13521_",
  "_13522_",
  "_13523_",
  "_13524_",
  "_13525_",
  "_13526_",
  "_13527_",
  "_13528_",
  "_13529_",
  "_13530_",
  "_13531_",
  "_13532_",
  "_13533_",
  "_13534_",
  "_13535_",
  "_13536_",
  "_13537_",
  "_13538_",
  "_13539_",
  "_13540_",
  "_13541_",
  "_13542_",
  "_13543_",
  "_13544_",
  "_13545_",
  "_13546_",
  "_13547_",
  "_13548_",
  "_13549_",
  "_13550_",
  "_13551_",
  "_13552_",
  "_13553_",
  "_13554_",
  "_13555_",
  "_13556_",
  "_13557_",
  "_13558_",
  "_13559_",
  "_13560_",
  "_13561_",
  "_13562_",
  "_13563_",
  "_13564_",
  "_13565_",
  "_13566_",
  "_13567_",
  "_13568_",
  "_13569_",
  "_13570_",
  "_13571_",
  "_13572_",
  "_13573_",
  "_13574_",
  "_13575_",
  "_13576_",
  "_13577_",
  "_13578_",
  "_13579_",
  "_13580_",
  "_13581_",
  "_13582_",
  "_13583_",
  "_13584_",
  "_13585_",
  "_13586_",
  "_13587_",
  "_13588_",
  "_13589_",
  "_13590_",
  "_13591_",
  "_13592_",
  "_13593_",
  "_13594_",
  "_13666_",
  "_13671_",
  "_13672_",
  "_13674_",
  "_13677_",
  "_13678_",
  "_13681_",
  "_13684_",
  "_13685_",
  "_13686_",
  "_13687_",
  "_13688_",
  "_13689_",
  "_13690_",
  "_13691_",
  "_13692_",
  "_13693_",
  "_13694_",
  "_13696_",
  "_13698_",
  "_13699_",
  "_13700_",
  "_13701_",
  "_13703_",
  "_13705_",
  "_13706_",
  "_13707_",
  "_13708_",
  "_13710_",
  "_13713_",
  "_13714_",
  "_13715_",
  "_13716_",
  "_13718_",
  "_13719_",
  "_13721_",
  "_13722_",
  "_13723_",
  "_13724_",
  "_13728_",
  "_13729_",
  "_13730_",
  "_13731_",
  "_13732_",
  "_13734_",
  "_13735_",
  "_13736_",
  "_13737_",
  "_13738_",
  "_13739_",
  "_13740_",
  "_13741_",
  "_13742_",
  "_13743_",
  "_13745_",
  "_13746_",
  "_13747_",
  "_13749_",
  "_13750_",
  "_13751_",
  "_13752_",
  "_13753_",
  "_13754_",
  "_13755_",
  "_13756_",
  "_13757_",
  "_13758_",
  "_13759_",
  "_13760_",
  "_13761_",
  "_13762_",
  "_13763_",
  "_13764_",
  "_13765_",
  "_13766_",
  "_13767_",
  "_13768_",
  "_13769_",
  "_13770_",
  "_13771_",
  "_13772_",
  "_13773_",
  "_13774_",
  "_13775_",
  "_13776_",
  "_13777_",
  "_13778_",
  "_13779_",
  "_13780_",
  "_13781_",
  "_13782_",
  "_13783_",
  "_13784_",
  "_13786_",
  "_13787_",
  "_13788_",
  "_13789_",
  "_13790_",
  "_13791_",
  "_13792_",
  "_13793_",
  "_13794_",
  "_13795_",
  "_13797_",
  "_13798_",
  "_13799_",
  "_13800_",
  "_13801_",
  "_13802_",
  "_13803_",
  "_13804_",
  "_13805_",
  "_13806_",
  "_13807_",
  "_13808_",
  "_13809_",
  "_13810_",
  "_13811_",
  "_13812_",
  "_13813_",
  "_13814_",
  "_13815_",
  "_13816_",
  "_13817_",
  "_13818_",
  "_13819_",
  "_13820_",
  "_13821_",
  "_13822_",
  "_13823_",
  "_13824_",
  "_13825_",
  "_13826_",
  "_13827_",
  "_13828_",
  "_13829_",
  "_13831_",
  "_13832_",
  "_13833_",
  "_13834_",
  "_13835_",
  "_13836_",
  "_13837_",
  "_13838_",
  "_13839_",
  "_13840_",
  "_13841_",
  "_13842_",
  "_13843_",
  "_13844_",
  "_13845_",
  "_13846_",
  "_13847_",
  "_13848_",
  "_13849_",
  "_13850_",
  "_13851_",
  "_13852_",
  "_13853_",
  "_13854_",
  "_13855_",
  "_13856_",
  "_13857_",
  "_13858_",
  "_13859_",
  "_13860_",
  "_13861_",
  "_13862_",
  "_13863_",
  "_13864_",
  "_13865_",
  "_13866_",
  "_13867_",
  "_13868_",
  "_13869_",
  "_13870_",
  "_13871_",
  "_13872_",
  "_13873_",
  "_13874_",
  "_13875_",
  "_13876_",
  "_13877_",
  "_13878_",
  "_13879_",
  "_13880_",
  "_13881_",
  "_13882_",
  "_13883_",
  "_13884_",
  "_13885_",
  "_13886_",
  "_13958_",
  "_13959_",
  "_13962_",
  "_13963_",
  "_13966_",
  "_13967_",
  "_13968_",
  "_13969_",
  "_13970_",
  "_13973_",
  "_13974_",
  "_13975_",
  "_13979_",
  "_13987_",
  "_13988_",
  "_13989_",
  "_13991_",
  "_13992_",
  "_13995_",
  "_13996_",
  "_13997_",
  "_13998_",
  "_13999_",
  "_14000_",
  "_14001_",
  "_14002_",
  "_14003_",
  "_14004_",
  "_14005_",
  "_14006_",
  "_14007_",
  "_14008_",
  "_14009_",
  "_14010_",
  "_14011_",
  "_14013_",
  "_14014_",
  "_14015_",
  "_14016_",
  "_14019_",
  "_14021_",
  "_14022_",
  "_14023_",
  "_14025_",
  "_14026_",
  "_14027_",
  "_14029_",
  "_14030_",
  "_14031_",
  "_14032_",
  "_14033_",
  "_14034_",
  "_14035_",
  "_14036_",
  "_14037_",
  "_14038_",
  "_14039_",
  "_14040_",
  "_14041_",
  "_14044_",
  "_14045_",
  "_14046_",
  "_14047_",
  "_14048_",
  "_14049_",
  "_14050_",
  "_14051_",
  "_14052_",
  "_14053_",
  "_14054_",
  "_14055_",
  "_14056_",
  "_14057_",
  "_14058_",
  "_14059_",
  "_14060_",
  "_14061_",
  "_14062_",
  "_14063_",
  "_14064_",
  "_14065_",
  "_14066_",
  "_14067_",
  "_14068_",
  "_14069_",
  "_14070_",
  "_14071_",
  "_14072_",
  "_14073_",
  "_14074_",
  "_14075_",
  "_14076_",
  "_14077_",
  "_14078_",
  "_14079_",
  "_14080_",
  "_14081_",
  "_14082_",
  "_14083_",
  "_14084_",
  "_14085_",
  "_14086_",
  "_14087_",
  "_14088_",
  "_14089_",
  "_14090_",
  "_14091_",
  "_14092_",
  "_14093_",
  "_14094_",
  "_14095_",
  "_14096_",
  "_14097_",
  "_14098_",
  "_14099_",
  "_14100_",
  "_14101_",
  "_14102_",
  "_14103_",
  "_14104_",
  "_14105_",
  "_14106_",
  "_14107_",
  "_14108_",
  "_14109_",
  "_14110_",
  "_14111_",
  "_14112_",
  "_14113_",
  "_14114_",
  "_14115_",
  "_14116_",
  "_14117_",
  "_14118_",
  "_14119_",
  "_14120_",
  "_14121_",
  "_14122_",
  "_14123_",
  "_14124_",
  "_14125_",
  "_14126_",
  "_14127_",
  "_14128_",
  "_14129_",
  "_14130_",
  "_14131_",
  "_14132_",
  "_14133_",
  "_14134_",
  "_14135_",
  "_14136_",
  "_14137_",
  "_14138_",
  "_14139_",
  "_14140_",
  "_14141_",
  "_14142_",
  "_14143_",
  "_14144_",
  "_14145_",
  "_14146_",
  "_14147_",
  "_14148_",
  "_14149_",
  "_14150_",
  "_14151_",
  "_14152_",
  "_14153_",
  "_14154_",
  "_14155_",
  "_14156_",
  "_14157_",
  "_14158_",
  "_14159_",
  "_14160_",
  "_14161_",
  "_14162_",
  "_14163_",
  "_14164_",
  "_14165_",
  "_14166_",
  "_14167_",
  "_14168_",
  "_14169_",
  "_14170_",
  "_14171_",
  "_14172_",
  "_14173_",
  "_14174_",
  "_14175_",
  "_14176_",
  "_14177_",
  "_14178_",
  "_14179_",
  "_14180_",
  "_14181_",
  "_14182_",
  "_14183_",
  "_14184_",
  "_14185_",
  "_19004_",
  "_19005_",
  "_19006_",
  "_19007_",
  "_19008_",
  "_19009_",
  "_19010_",
  "_19011_",
  "rebuffer355",
  "rebuffer798",
  "rebuffer799",
  "rebuffer800",
  "rebuffer892",
  "remap1363",
  "remap1364",
]
