# Written by flow/eco/frozen_except.tcl (make eco-except) from the ECO stage's list of the
# gates it removed; made again whenever that list changes.
[frozen]
except = [
  "u_regs.job_counter*",
  "u_regs.invalid_counter*",
  "u_regs.lookup_counter*",
  "u_regs.miss_counter*",
  "u_queue.job_event*",
  "u_queue.invalid_event*",
  "u_l2.lookup_event*",
  "miss_event*",
  "_054248_",
  "_054250_",
  "_054257_",
  "_054258_",
  "_054259_",
  "_054269_",
  "_054276_",
  "_054277_",
  "_054280_",
  "_054282_",
  "_054283_",
  "_054284_",
  "_054291_",
  "_054292_",
  "_054294_",
  "_054296_",
  "_054298_",
  "_054299_",
  "_054300_",
  "_054301_",
  "_054302_",
  "_054303_",
  "_054304_",
  "_054305_",
  "_054306_",
  "_054307_",
  "_054308_",
  "_054309_",
  "_054310_",
  "_054311_",
  "_054313_",
  "_054314_",
  "_054315_",
  "_054316_",
  "_054317_",
  "_054318_",
  "_054319_",
  "_054320_",
  "_054321_",
  "_054322_",
  "_054323_",
  "_054324_",
  "_054325_",
  "_054327_",
  "_054328_",
  "_054329_",
  "_054330_",
  "_054331_",
  "_054332_",
  "_054333_",
  "_054334_",
  "_054335_",
  "_054336_",
  "_054337_",
  "_054338_",
  "_054341_",
  "_054342_",
  "_054344_",
  "_054345_",
  "_054346_",
  "_054351_",
  "_054352_",
  "_054353_",
  "_054354_",
  "_054355_",
  "_054356_",
  "_054357_",
  "_054358_",
  "_054359_",
  "_054360_",
  "_054361_",
  "_054362_",
  "_054363_",
  "_054364_",
  "_054365_",
  "_054366_",
  "_054367_",
  "_054368_",
  "_054369_",
  "_054370_",
  "_054372_",
  "_054373_",
  "_054374_",
  "_054375_",
  "_054376_",
  "_054377_",
  "_054378_",
  "_054379_",
  "_054380_",
  "_054381_",
  "_054382_",
  "_054383_",
  "_054386_",
  "_054389_",
  "_054390_",
  "_054391_",
  "_054392_",
  "_054393_",
  "_054394_",
  "_054395_",
  "_054396_",
  "_054397_",
  "_054398_",
  "_054399_",
  "_054400_",
  "_054401_",
  "_054402_",
  "_054403_",
  "_054404_",
  "_054405_",
  "_054406_",
  "_054407_",
  "_054408_",
  "_054409_",
  "_054410_",
  "_054413_",
  "_054414_",
  "_054416_",
  "_054419_",
  "_054420_",
  "_054421_",
  "_054422_",
  "_054423_",
  "_054424_",
  "_054425_",
  "_054426_",
  "_054427_",
  "_054428_",
  "_054429_",
  "_054430_",
  "_054431_",
  "_054432_",
  "_054433_",
  "_054434_",
  "_054435_",
  "_054436_",
  "_054437_",
  "_054438_",
  "_054439_",
  "_054440_",
  "_054441_",
  "_054442_",
  "_054443_",
  "_054444_",
  "_054445_",
  "_054446_",
  "_054447_",
  "_054448_",
  "_054449_",
  "_054450_",
  "_054451_",
  "_054452_",
  "_054453_",
  "_054454_",
  "_054455_",
  "_054456_",
  "_054457_",
  "_054458_",
  "_054459_",
  "_054460_",
  "_054461_",
  "_054462_",
  "_054463_",
  "_054464_",
  "_054465_",
  "_054466_",
  "_054467_",
  "_054468_",
  "_054469_",
  "_054470_",
  "_054471_",
  "_054472_",
  "_054473_",
  "_054474_",
  "_054475_",
  "_054476_",
  "_054477_",
  "_054480_",
  "_054481_",
  "_054482_",
  "_054483_",
  "_054484_",
  "_054486_",
  "_054488_",
  "_054489_",
  "_054490_",
  "_054491_",
  "_054492_",
  "_054493_",
  "_054494_",
  "_054495_",
  "_054496_",
  "_054497_",
  "_054498_",
  "_054499_",
  "_054500_",
  "_054501_",
  "_054502_",
  "_054503_",
  "_054504_",
  "_054505_",
  "_054506_",
  "_054507_",
  "_054508_",
  "_054509_",
  "_054514_",
  "_054519_",
  "_054522_",
  "_054523_",
  "_054524_",
  "_054526_",
  "_054527_",
  "_054528_",
  "_054529_",
  "_054530_",
  "_054531_",
  "_054532_",
  "_054533_",
  "_054534_",
  "_054535_",
  "_054536_",
  "_054537_",
  "_054538_",
  "_054540_",
  "_054541_",
  "_054542_",
  "_054543_",
  "_054544_",
  "_054545_",
  "_054546_",
  "_054547_",
  "_054548_",
  "_054549_",
  "_054550_",
  "_054551_",
  "_054552_",
  "_054553_",
  "_054554_",
  "_054555_",
  "_054556_",
  "_054557_",
  "_054558_",
  "_054559_",
  "_054560_",
  "_054561_",
  "_054562_",
  "_054563_",
  "_054564_",
  "_054565_",
  "_054568_",
  "_054569_",
  "_054570_",
  "_054571_",
  "_054572_",
  "_054573_",
  "_054574_",
  "_054575_",
  "_054576_",
  "_054577_",
  "_054578_",
  "_054579_",
  "_054580_",
  "_054581_",
  "_054582_",
  "_054583_",
  "_054584_",
  "_054585_",
  "_054586_",
  "_054589_",
  "_054590_",
  "_054591_",
  "_054592_",
  "_054593_",
  "_054594_",
  "_054595_",
  "_054596_",
  "_054597_",
  "_054598_",
  "_054599_",
  "_054600_",
  "_054601_",
  "_054602_",
  "_054603_",
  "_054604_",
  "_054605_",
  "_054606_",
  "_054607_",
  "_054608_",
  "_054609_",
  "_054610_",
  "_054611_",
  "_054612_",
  "_054613_",
  "_054614_",
  "_054615_",
  "_054616_",
  "_054617_",
  "_054618_",
  "_054619_",
  "_054620_",
  "_054621_",
  "_054622_",
  "_054623_",
  "_054624_",
  "_054625_",
  "_054626_",
  "_054627_",
  "_054628_",
  "_054629_",
  "_054630_",
  "_054631_",
  "_054632_",
  "_054633_",
  "_054634_",
  "_054635_",
  "_054636_",
  "_054637_",
  "_054638_",
  "_054639_",
  "_054640_",
  "_054641_",
  "_054642_",
  "_054643_",
  "_054646_",
  "_054647_",
  "_054648_",
  "_054649_",
  "_054650_",
  "_054651_",
  "_054652_",
  "_054653_",
  "_054654_",
  "_054655_",
  "_054656_",
  "_054657_",
  "_054658_",
  "_054659_",
  "_054660_",
  "_054661_",
  "_054662_",
  "_054663_",
  "_054664_",
  "_054665_",
  "_054666_",
  "_054667_",
  "_054668_",
  "_054669_",
  "_054670_",
  "_054671_",
  "_054672_",
  "_054673_",
  "_054674_",
  "_054675_",
  "_054676_",
  "_054677_",
  "_054678_",
  "_054679_",
  "_054680_",
  "_054681_",
  "_054682_",
  "_054683_",
  "_054684_",
  "_054685_",
  "_054686_",
  "_054687_",
  "_054688_",
  "_054689_",
  "_054690_",
  "_054691_",
  "_054692_",
  "_054693_",
  "_054694_",
  "_054695_",
  "_054696_",
  "_054697_",
  "_054698_",
  "_054699_",
  "_054700_",
  "_054701_",
  "_054702_",
  "_054703_",
  "_054704_",
  "_054705_",
  "_054706_",
  "_054707_",
  "_054708_",
  "_054709_",
  "_054710_",
  "_054711_",
  "_054712_",
  "_054713_",
  "_054714_",
  "_054715_",
  "_054716_",
  "_054717_",
  "_054718_",
  "_054719_",
  "_054720_",
  "_054721_",
  "_054722_",
  "_054723_",
  "_054724_",
  "_054725_",
  "_054726_",
  "_054727_",
  "_054728_",
  "_054729_",
  "_054730_",
  "_054731_",
  "_054732_",
  "_054734_",
  "_054735_",
  "_054736_",
  "_054737_",
  "_054738_",
  "_054739_",
  "_054740_",
  "_054741_",
  "_054742_",
  "_054743_",
  "_054744_",
  "_054745_",
  "_054746_",
  "_054747_",
  "_054748_",
  "_054749_",
  "_054750_",
  "_054751_",
  "_054752_",
  "_054753_",
  "_054755_",
  "_054756_",
  "_054757_",
  "_054758_",
  "_054759_",
  "_054760_",
  "_054761_",
  "_054762_",
  "_054763_",
  "_054764_",
  "_054765_",
  "_054766_",
  "_054767_",
  "_054768_",
  "_054771_",
  "_054772_",
  "_054773_",
  "_054774_",
  "_054775_",
  "_054776_",
  "_054777_",
  "_054778_",
  "_054779_",
  "_054780_",
  "_054781_",
  "_054782_",
  "_054783_",
  "_054784_",
  "_054785_",
  "_054786_",
  "_054787_",
  "_054788_",
  "_054789_",
  "_054790_",
  "_054791_",
  "_054792_",
  "_054793_",
  "_054794_",
  "_054795_",
  "_054796_",
  "_054797_",
  "_054798_",
  "_054799_",
  "_054800_",
  "_054801_",
  "_054802_",
  "_054803_",
  "_054804_",
  "_054805_",
  "_054806_",
  "_054807_",
  "_054808_",
  "_054809_",
  "_054810_",
  "_054811_",
  "_054812_",
  "_054813_",
  "_054814_",
  "_054816_",
  "_054817_",
  "_054818_",
  "_054819_",
  "_054820_",
  "_054821_",
  "_054822_",
  "_054823_",
  "_054824_",
  "_054825_",
  "_054826_",
  "_054827_",
  "_054828_",
  "_054829_",
  "_054832_",
  "_054833_",
  "_054834_",
  "_054835_",
  "_054836_",
  "_054837_",
  "_054838_",
  "_054839_",
  "_054840_",
  "_054842_",
  "_054843_",
  "_054844_",
  "_054845_",
  "_054846_",
  "_054847_",
  "_054849_",
  "_054850_",
  "_054851_",
  "_054852_",
  "_054853_",
  "_054854_",
  "_054855_",
  "_054856_",
  "_054857_",
  "_054861_",
  "_054862_",
  "_054863_",
  "_054864_",
  "_054865_",
  "_054866_",
  "_054867_",
  "_054869_",
  "_054870_",
  "_054871_",
  "_054872_",
  "_054873_",
  "_054875_",
  "_054877_",
  "_054878_",
  "_054879_",
  "_054880_",
  "_054881_",
  "_054882_",
  "_054883_",
  "_054884_",
  "_054885_",
  "_054886_",
  "_054887_",
  "_054888_",
  "_054889_",
  "_054890_",
  "_054891_",
  "_054892_",
  "_054893_",
  "_054894_",
  "_054895_",
  "_054896_",
  "_054897_",
  "_054898_",
  "_054899_",
  "_054900_",
  "_054901_",
  "_054902_",
  "_054903_",
  "_054904_",
  "_054905_",
  "_054906_",
  "_054907_",
  "_054908_",
  "_054909_",
  "_054910_",
  "_054911_",
  "_054912_",
  "_054913_",
  "_054914_",
  "_054915_",
  "_054916_",
  "_054917_",
  "_054918_",
  "_054919_",
  "_054920_",
  "_054921_",
  "_054922_",
  "_054923_",
  "_054925_",
  "_054926_",
  "_054927_",
  "_054928_",
  "_054929_",
  "_054930_",
  "_054931_",
  "_054932_",
  "_054933_",
  "_054934_",
  "_054935_",
  "_054936_",
  "_054937_",
  "_054938_",
  "_054939_",
  "_054940_",
  "_054941_",
  "_054942_",
  "_054943_",
  "_054944_",
  "_054945_",
  "_054946_",
  "_054947_",
  "_054948_",
  "_054949_",
  "_054950_",
  "_054951_",
  "_054952_",
  "_054953_",
  "_054954_",
  "_054955_",
  "_054956_",
  "_054957_",
  "_054958_",
  "_054959_",
  "_054960_",
  "_054961_",
  "_054962_",
  "_054963_",
  "_054964_",
  "_054965_",
  "_054966_",
  "_054967_",
  "_054968_",
  "_054969_",
  "_054970_",
  "_054971_",
  "_054972_",
  "_054974_",
  "_054975_",
  "_054976_",
  "_054977_",
  "_054978_",
  "_054979_",
  "_054980_",
  "_054981_",
  "_054982_",
  "_054983_",
  "_054984_",
  "_054985_",
  "_054986_",
  "_054987_",
  "_054988_",
  "_054989_",
  "_054990_",
  "_054992_",
  "_054993_",
  "_054994_",
  "_054995_",
  "_054996_",
  "_054997_",
  "_054998_",
  "_054999_",
  "_055000_",
  "_055001_",
  "_055002_",
  "_055003_",
  "_055004_",
  "_055005_",
  "_055006_",
  "_055007_",
  "_055008_",
  "_055009_",
  "_055010_",
  "_055011_",
  "_055012_",
  "_055013_",
  "_055014_",
  "_055015_",
  "_055016_",
  "_055017_",
  "_055018_",
  "_055019_",
  "_055020_",
  "_055021_",
  "_055022_",
  "_055023_",
  "_055024_",
  "_055025_",
  "_055026_",
  "_055027_",
  "_055028_",
  "_055029_",
  "_055030_",
  "_055031_",
  "_055032_",
  "_055033_",
  "_055034_",
  "_055035_",
  "_055036_",
  "_055037_",
  "_055038_",
  "_055039_",
  "_055040_",
  "_055041_",
  "_055042_",
  "_055043_",
  "_055044_",
  "_055045_",
  "_055046_",
  "_055047_",
  "_055048_",
  "_055049_",
  "_055050_",
  "_055051_",
  "_055052_",
  "_055053_",
  "_055054_",
  "_055055_",
  "_055056_",
  "_055057_",
  "_055058_",
  "_055061_",
  "_055062_",
  "_055063_",
  "_055064_",
  "_055065_",
  "_055066_",
  "_055067_",
  "_055068_",
  "_055069_",
  "_055070_",
  "_055071_",
  "_055072_",
  "_055073_",
  "_055074_",
  "_055075_",
  "_055076_",
  "_055077_",
  "_055078_",
  "_055079_",
  "_055080_",
  "_055081_",
  "_055082_",
  "_055083_",
  "_055084_",
  "_055085_",
  "_055086_",
  "_055087_",
  "_055088_",
  "_055089_",
  "_055091_",
  "_055092_",
  "_055093_",
  "_055094_",
  "_055095_",
  "_055096_",
  "_055097_",
  "_055098_",
  "_055099_",
  "_055102_",
  "_055103_",
  "_055104_",
  "_055105_",
  "_055106_",
  "_055107_",
  "_055108_",
  "_055109_",
  "_055110_",
  "_055111_",
  "_055112_",
  "_055114_",
  "_055115_",
  "_055116_",
  "_055117_",
  "_055118_",
  "_055119_",
  "_055120_",
  "_055121_",
  "_055128_",
  "_055129_",
  "_055130_",
  "_055131_",
  "_055132_",
  "_055133_",
  "_055134_",
  "_055135_",
  "_055136_",
  "_055137_",
  "_055138_",
  "_055139_",
  "_055140_",
  "_055142_",
  "_055143_",
  "_055144_",
  "_055145_",
  "_055146_",
  "_055147_",
  "_055148_",
  "_055149_",
  "_055150_",
  "_055151_",
  "_055152_",
  "_055153_",
  "_055157_",
  "_055158_",
  "_055159_",
  "_055160_",
  "_055161_",
  "_055162_",
  "_055163_",
  "_055164_",
  "_055165_",
  "_055166_",
  "_055167_",
  "_055168_",
  "_055169_",
  "_055170_",
  "_055171_",
  "_055172_",
  "_055173_",
  "_055174_",
  "_055175_",
  "_055176_",
  "_055177_",
  "_055178_",
  "_055179_",
  "_055180_",
  "_055181_",
  "_055182_",
  "_055183_",
  "_055184_",
  "_055185_",
  "_055186_",
  "_055187_",
  "_055188_",
  "_055189_",
  "_055190_",
  "_055191_",
  "_055192_",
  "_055193_",
  "_055194_",
  "_055195_",
  "_055196_",
  "_055197_",
  "_055198_",
  "_055199_",
  "_055200_",
  "_055201_",
  "_055202_",
  "_055205_",
  "_055206_",
  "_055207_",
  "_055208_",
  "_055209_",
  "_055210_",
  "_055211_",
  "_055212_",
  "_055213_",
  "_055214_",
  "_055215_",
  "_055216_",
  "_055217_",
  "_055218_",
  "_055219_",
  "_055221_",
  "_055222_",
  "_055223_",
  "_055224_",
  "_055225_",
  "_055226_",
  "_055227_",
  "_055228_",
  "_055229_",
  "_055230_",
  "_055231_",
  "_055232_",
  "_055233_",
  "_055234_",
  "_055235_",
  "_055236_",
  "_055237_",
  "_055238_",
  "_055239_",
  "_055240_",
  "_055244_",
  "_055245_",
  "_055246_",
  "_055247_",
  "_055248_",
  "_055249_",
  "_055250_",
  "_055251_",
  "_055252_",
  "_055253_",
  "_055254_",
  "_055255_",
  "_055256_",
  "_055257_",
  "_055258_",
  "_055259_",
  "_055260_",
  "_055261_",
  "_055262_",
  "_055263_",
  "_055264_",
  "_055265_",
  "_055266_",
  "_055267_",
  "_055268_",
  "_055269_",
  "_055270_",
  "_055271_",
  "_055272_",
  "_055273_",
  "_055274_",
  "_055275_",
  "_055276_",
  "_055277_",
  "_055278_",
  "_055279_",
  "_055280_",
  "_055281_",
  "_055282_",
  "_055283_",
  "_055284_",
  "_055285_",
  "_055286_",
  "_055287_",
  "_055288_",
  "_055289_",
  "_055290_",
  "_055291_",
  "_055292_",
  "_055293_",
  "_055294_",
  "_055297_",
  "_055298_",
  "_055299_",
  "_055300_",
  "_055301_",
  "_055302_",
  "_055303_",
  "_055304_",
  "_055305_",
  "_055306_",
  "_055307_",
  "_055308_",
  "_055309_",
  "_055310_",
  "_055311_",
  "_055312_",
  "_055313_",
  "_055314_",
  "_055315_",
  "_055316_",
  "_055317_",
  "_055318_",
  "_055319_",
  "_055320_",
  "_055321_",
  "_055322_",
  "_055323_",
  "_055325_",
  "_055326_",
  "_055327_",
  "_055328_",
  "_055329_",
  "_055330_",
  "_055331_",
  "_055332_",
  "_055333_",
  "_055337_",
  "_055340_",
  "_055341_",
  "_055342_",
  "_055343_",
  "_055344_",
  "_055345_",
  "_055346_",
  "_055347_",
  "_055348_",
  "_055349_",
  "_055350_",
  "_055351_",
  "_055352_",
  "_055353_",
  "_055354_",
  "_055355_",
  "_055356_",
  "_055357_",
  "_055358_",
  "_055359_",
  "_055360_",
  "_055361_",
  "_055362_",
  "_055363_",
  "_055364_",
  "_055365_",
  "_055366_",
  "_055367_",
  "_055368_",
  "_055369_",
  "_055370_",
  "_055371_",
  "_055372_",
  "_055373_",
  "_055374_",
  "_055375_",
  "_055376_",
  "_055377_",
  "_055378_",
  "_055379_",
  "_055380_",
  "_055381_",
  "_055382_",
  "_055383_",
  "_055384_",
  "_055385_",
  "_055386_",
  "_055387_",
  "_055388_",
  "_055389_",
  "_055390_",
  "_055391_",
  "_055392_",
  "_055393_",
  "_055394_",
  "_055395_",
  "_055396_",
  "_055397_",
  "_055398_",
  "_055399_",
  "_055400_",
  "_055401_",
  "_055402_",
  "_055403_",
  "_055404_",
  "_055405_",
  "_055406_",
  "_055407_",
  "_055408_",
  "_055409_",
  "_055410_",
  "_055411_",
  "_055412_",
  "_055413_",
  "_055414_",
  "_055415_",
  "_055416_",
  "_055417_",
  "_055418_",
  "_055419_",
  "_055420_",
  "_055421_",
  "_055422_",
  "_055424_",
  "_055425_",
  "_055426_",
  "_055427_",
  "_055428_",
  "_055429_",
  "_055430_",
  "_055431_",
  "_055432_",
  "_055433_",
  "_055434_",
  "_055435_",
  "_055436_",
  "_055437_",
  "_055438_",
  "_055439_",
  "_055440_",
  "_055442_",
  "_055443_",
  "_055444_",
  "_055445_",
  "_055446_",
  "_055447_",
  "_055448_",
  "_055449_",
  "_055450_",
  "_055451_",
  "_055452_",
  "_055453_",
  "_055454_",
  "_055455_",
  "_055456_",
  "_055457_",
  "_055458_",
  "_055459_",
  "_055460_",
  "_055461_",
  "_055462_",
  "_055463_",
  "_055464_",
  "_055465_",
  "_055466_",
  "_055467_",
  "_055468_",
  "_055469_",
  "_055470_",
  "_055471_",
  "_055472_",
  "_055473_",
  "_055474_",
  "_055475_",
  "_055476_",
  "_055477_",
  "_055478_",
  "_055479_",
  "_055480_",
  "_055481_",
  "_055482_",
  "_055483_",
  "_055484_",
  "_055485_",
  "_055486_",
  "_055487_",
  "_055488_",
  "_055489_",
  "_055490_",
  "_055491_",
  "_055492_",
  "_055493_",
  "_055494_",
  "_055495_",
  "_055496_",
  "_055497_",
  "_055498_",
  "_055499_",
  "_055500_",
  "_055501_",
  "_055502_",
  "_055503_",
  "_055504_",
  "_055505_",
  "_055506_",
  "_055509_",
  "_055510_",
  "_055511_",
  "_055512_",
  "_055513_",
  "_055514_",
  "_055515_",
  "_055516_",
  "_055517_",
  "_055518_",
  "_055520_",
  "_055521_",
  "_055522_",
  "_055523_",
  "_055524_",
  "_055525_",
  "_055526_",
  "_055527_",
  "_055528_",
  "_055530_",
  "_055531_",
  "_055532_",
  "_055533_",
  "_055534_",
  "_055535_",
  "_055536_",
  "_055537_",
  "_055538_",
  "_055540_",
  "_055541_",
  "_055542_",
  "_055543_",
  "_055544_",
  "_055545_",
  "_055546_",
  "_055547_",
  "_055551_",
  "_055552_",
  "_055553_",
  "_055554_",
  "_055555_",
  "_055556_",
  "_055557_",
  "_055558_",
  "_055559_",
  "_055560_",
  "_055561_",
  "_055562_",
  "_055563_",
  "_055564_",
  "_055565_",
  "_055566_",
  "_055567_",
  "_055568_",
  "_055569_",
  "_055570_",
  "_055571_",
  "_055572_",
  "_055573_",
  "_055574_",
  "_055575_",
  "_055576_",
  "_055577_",
  "_055578_",
  "_055579_",
  "_055580_",
  "_055581_",
  "_055582_",
  "_055583_",
  "_055584_",
  "_055585_",
  "_055586_",
  "_055587_",
  "_055588_",
  "_055589_",
  "_055590_",
  "_055591_",
  "_055595_",
  "_055596_",
  "_055597_",
  "_055598_",
  "_055599_",
  "_055600_",
  "_055602_",
  "_055603_",
  "_055607_",
  "_055608_",
  "_055609_",
  "_055610_",
  "_055611_",
  "_055612_",
  "_055613_",
  "_055614_",
  "_055615_",
  "_055616_",
  "_055617_",
  "_055618_",
  "_055619_",
  "_055620_",
  "_055621_",
  "_055622_",
  "_055623_",
  "_055624_",
  "_055625_",
  "_055626_",
  "_055627_",
  "_055628_",
  "_055629_",
  "_055630_",
  "_055631_",
  "_055632_",
  "_055633_",
  "_055634_",
  "_055635_",
  "_055636_",
  "_055637_",
  "_055638_",
  "_055639_",
  "_055640_",
  "_055641_",
  "_055642_",
  "_055643_",
  "_055644_",
  "_055645_",
  "_055646_",
  "_055647_",
  "_055648_",
  "_055649_",
  "_055650_",
  "_055651_",
  "_055652_",
  "_055653_",
  "_055654_",
  "_055655_",
  "_055656_",
  "_055657_",
  "_055658_",
  "_055659_",
  "_055660_",
  "_055661_",
  "_055662_",
  "_055663_",
  "_055664_",
  "_055665_",
  "_055666_",
  "_055667_",
  "_055668_",
  "_055669_",
  "_055670_",
  "_055671_",
  "_055672_",
  "_055673_",
  "_055674_",
  "_055675_",
  "_055676_",
  "_055677_",
  "_055678_",
  "_055679_",
  "_055680_",
  "_055681_",
  "_055682_",
  "_055683_",
  "_055684_",
  "_055685_",
  "_055686_",
  "_055687_",
  "_055688_",
  "_055689_",
  "_055690_",
  "_055691_",
  "_055692_",
  "_055694_",
  "_055695_",
  "_055696_",
  "_055697_",
  "_055698_",
  "_055699_",
  "_055700_",
  "_055701_",
  "_055702_",
  "_055704_",
  "_055705_",
  "_055706_",
  "_055707_",
  "_055708_",
  "_055709_",
  "_055710_",
  "_055711_",
  "_055712_",
  "_055718_",
  "_055719_",
  "_055720_",
  "_055721_",
  "_055722_",
  "_055723_",
  "_055724_",
  "_055725_",
  "_055726_",
  "_055727_",
  "_055728_",
  "_055729_",
  "_055730_",
  "_055733_",
  "_055734_",
  "_055735_",
  "_055736_",
  "_055737_",
  "_055738_",
  "_055739_",
  "_055740_",
  "_055741_",
  "_055742_",
  "_055743_",
  "_055744_",
  "_055745_",
  "_055746_",
  "_055747_",
  "_055748_",
  "_055749_",
  "_055750_",
  "_055751_",
  "_055752_",
  "_055753_",
  "_055754_",
  "_055755_",
  "_055756_",
  "_055757_",
  "_055758_",
  "_055759_",
  "_055760_",
  "_055761_",
  "_055762_",
  "_055763_",
  "_055764_",
  "_055765_",
  "_055766_",
  "_055767_",
  "_055768_",
  "_055769_",
  "_055770_",
  "_055771_",
  "_055772_",
  "_055773_",
  "_055774_",
  "_055775_",
  "_055776_",
  "_055777_",
  "_055778_",
  "_055779_",
  "_055780_",
  "_055781_",
  "_055782_",
  "_055783_",
  "_055784_",
  "_055785_",
  "_055786_",
  "_055787_",
  "_055788_",
  "_055789_",
  "_055790_",
  "_055791_",
  "_055792_",
  "_055793_",
  "_055794_",
  "_055795_",
  "_055796_",
  "_055797_",
  "_055798_",
  "_055799_",
  "_055800_",
  "_055801_",
  "_055802_",
  "_055803_",
  "_055804_",
  "_055805_",
  "_055806_",
  "_055807_",
  "_055808_",
  "_055810_",
  "_055811_",
  "_055812_",
  "_055813_",
  "_055814_",
  "_055815_",
  "_055816_",
  "_055817_",
  "_055818_",
  "_055821_",
  "_055822_",
  "_055823_",
  "_055824_",
  "_055825_",
  "_055826_",
  "_055827_",
  "_055828_",
  "_055829_",
  "_055830_",
  "_055831_",
  "_055832_",
  "_055833_",
  "_055834_",
  "_055835_",
  "_055836_",
  "_055837_",
  "_055838_",
  "_055839_",
  "_055840_",
  "_055841_",
  "_055842_",
  "_055843_",
  "_055844_",
  "_055845_",
  "_055846_",
  "_055847_",
  "_055848_",
  "_055849_",
  "_055850_",
  "_055851_",
  "_055852_",
  "_055853_",
  "_055854_",
  "_055855_",
  "_055856_",
  "_055857_",
  "_055858_",
  "_055859_",
  "_055860_",
  "_055861_",
  "_055862_",
  "_055866_",
  "_055867_",
  "_055868_",
  "_055869_",
  "_055870_",
  "_055871_",
  "_055873_",
  "_055874_",
  "_055878_",
  "_055879_",
  "_055880_",
  "_055881_",
  "_055884_",
  "_055885_",
  "_055886_",
  "_055887_",
  "_055888_",
  "_055889_",
  "_055890_",
  "_055891_",
  "_055892_",
  "_055893_",
  "_055894_",
  "_055895_",
  "_055896_",
  "_055897_",
  "_055898_",
  "_055899_",
  "_055900_",
  "_055901_",
  "_055902_",
  "_055903_",
  "_055904_",
  "_055905_",
  "_055906_",
  "_055907_",
  "_055908_",
  "_055909_",
  "_055910_",
  "_055911_",
  "_055912_",
  "_055913_",
  "_055914_",
  "_055915_",
  "_055916_",
  "_055917_",
  "_055918_",
  "_055919_",
  "_055920_",
  "_055921_",
  "_055922_",
  "_055923_",
  "_055924_",
  "_055925_",
  "_055926_",
  "_055927_",
  "_055928_",
  "_055929_",
  "_055930_",
  "_055931_",
  "_055932_",
  "_055933_",
  "_055934_",
  "_055935_",
  "_055936_",
  "_055937_",
  "_055938_",
  "_055939_",
  "_055940_",
  "_055941_",
  "_055942_",
  "_055943_",
  "_055944_",
  "_055945_",
  "_055946_",
  "_055947_",
  "_055948_",
  "_055949_",
  "_055950_",
  "_055951_",
  "_055952_",
  "_055953_",
  "_055954_",
  "_055955_",
  "_055956_",
  "_055957_",
  "_055958_",
  "_055959_",
  "_055960_",
  "_055961_",
  "_055962_",
  "_055963_",
  "_055964_",
  "_055965_",
  "_055966_",
  "_055967_",
  "_055968_",
  "_055969_",
  "_055970_",
  "_055971_",
  "_055972_",
  "_055973_",
  "_055974_",
  "_055975_",
  "_055976_",
  "_055977_",
  "_055978_",
  "_055979_",
  "_055980_",
  "_055981_",
  "_055982_",
  "_055983_",
  "_055984_",
  "_055985_",
  "_055986_",
  "_055987_",
  "_055988_",
  "_055989_",
  "_055990_",
  "_055991_",
  "_055992_",
  "_055993_",
  "_055994_",
  "_055995_",
  "_055996_",
  "_055997_",
  "_055998_",
  "_055999_",
  "_056000_",
  "_056001_",
  "_056002_",
  "_056003_",
  "_056004_",
  "_056005_",
  "_056006_",
  "_056007_",
  "_056008_",
  "_056009_",
  "_056010_",
  "_056011_",
  "_056012_",
  "_056013_",
  "_056014_",
  "_056015_",
  "_056016_",
  "_056017_",
  "_056018_",
  "_056021_",
  "_056022_",
  "_056023_",
  "_056024_",
  "_056025_",
  "_056026_",
  "_056027_",
  "_056028_",
  "_056029_",
  "_056030_",
  "_056031_",
  "_056032_",
  "_056033_",
  "_056034_",
  "_056035_",
  "_056036_",
  "_056038_",
  "_056039_",
  "_056040_",
  "_056041_",
  "_056042_",
  "_056043_",
  "_056044_",
  "_056045_",
  "_056046_",
  "_056047_",
  "_056048_",
  "_056049_",
  "_056050_",
  "_056051_",
  "_056052_",
  "_056053_",
  "_056054_",
  "_056055_",
  "_056056_",
  "_056057_",
  "_056058_",
  "_056059_",
  "_056062_",
  "_056063_",
  "_056064_",
  "_056065_",
  "_056066_",
  "_056067_",
  "_056068_",
  "_056069_",
  "_056070_",
  "_056071_",
  "_056072_",
  "_056073_",
  "_056074_",
  "_056075_",
  "_056076_",
  "_056077_",
  "_056078_",
  "_056079_",
  "_056080_",
  "_056081_",
  "_056082_",
  "_056083_",
  "_056084_",
  "_056085_",
  "_056086_",
  "_056087_",
  "_056088_",
  "_056089_",
  "_056090_",
  "_056091_",
  "_056092_",
  "_056093_",
  "_056094_",
  "_056095_",
  "_056096_",
  "_056097_",
  "_056098_",
  "_056099_",
  "_056100_",
  "_056101_",
  "_084597_",
  "_084598_",
  "_084599_",
  "_084600_",
  "_084601_",
  "_084602_",
  "rebuffer114",
  "rebuffer13889",
  "rebuffer15582",
  "rebuffer15721",
  "rebuffer16393",
  "rebuffer17220",
  "rebuffer20868",
  "rebuffer20870",
  "rebuffer20883",
  "rebuffer20884",
  "rebuffer20885",
  "rebuffer20886",
  "rebuffer20887",
  "rebuffer20888",
  "rebuffer20897",
  "rebuffer22743",
  "rebuffer22744",
  "rebuffer22786",
  "rebuffer22798",
  "rebuffer22799",
  "rebuffer22800",
  "rebuffer22801",
  "rebuffer22802",
  "rebuffer22803",
  "rebuffer22842",
  "rebuffer22843",
  "rebuffer2617",
  "rebuffer30510",
  "rebuffer30511",
  "rebuffer30569",
  "rebuffer30570",
  "rebuffer30588",
  "rebuffer30589",
  "rebuffer30590",
  "rebuffer30591",
  "rebuffer30592",
  "rebuffer30593",
  "rebuffer30594",
  "rebuffer30595",
  "rebuffer30596",
  "rebuffer30597",
  "rebuffer30602",
  "rebuffer30603",
  "rebuffer30604",
  "rebuffer30605",
  "rebuffer30606",
  "rebuffer30607",
  "rebuffer30608",
  "rebuffer30609",
  "rebuffer30614",
  "rebuffer30615",
  "rebuffer30616",
  "rebuffer30617",
  "rebuffer30627",
  "rebuffer6735",
  "rebuffer6848",
  "rebuffer6849",
  "rebuffer6850",
  "rebuffer6853",
  "rebuffer6861",
  "rebuffer6865",
  "rebuffer6866",
  "rebuffer6938",
  "rebuffer6948",
  "rebuffer6949",
  "rebuffer6950",
  "rebuffer6964",
  "rebuffer7079",
  "rebuffer7081",
  "rebuffer7082",
  "rebuffer7083",
  "rebuffer7084",
  "rebuffer7087",
  "rebuffer7088",
  "rebuffer7089",
  "rebuffer7090",
  "rebuffer7091",
  "rebuffer7092",
  "rebuffer7095",
  "rebuffer7096",
  "rebuffer7097",
  "rebuffer7099",
  "rebuffer7101",
  "rebuffer7102",
  "rebuffer7103",
  "rebuffer7104",
  "rebuffer7115",
  "rebuffer7116",
  "rebuffer7125",
  "rebuffer7126",
  "rebuffer7127",
  "rebuffer7129",
  "rebuffer7130",
  "rebuffer7131",
  "rebuffer7132",
  "rebuffer7183",
  "rebuffer7184",
  "rebuffer7185",
  "rebuffer7186",
  "rebuffer7187",
  "rebuffer7188",
  "rebuffer7189",
  "rebuffer7190",
  "rebuffer7191",
  "rebuffer7192",
  "rebuffer7195",
  "rebuffer7196",
  "rebuffer7197",
  "rebuffer7198",
  "rebuffer7199",
  "rebuffer7202",
  "rebuffer7203",
  "rebuffer7205",
  "rebuffer7206",
  "rebuffer7207",
  "rebuffer7208",
  "rebuffer7209",
  "rebuffer7210",
  "rebuffer7211",
  "rebuffer7212",
  "rebuffer7213",
  "rebuffer7214",
  "rebuffer7221",
  "rebuffer7222",
  "remap21177",
  "remap21178",
  "remap21208",
  "remap21209",
  "remap21234",
  "remap21335",
  "remap21361",
  "remap21362",
  "remap21363",
  "remap21364",
  "remap21365",
  "remap21367",
  "remap21368",
  "remap21369",
  "remap21371",
  "remap21404",
  "remap21405",
  "remap21406",
  "remap21407",
  "remap21408",
  "remap21409",
  "remap21410",
  "remap21411",
  "remap21412",
  "remap21413",
  "remap21414",
  "remap21439",
  "remap21440",
  "remap21441",
  "remap21442",
  "remap21443",
  "remap21444",
  "remap21445",
  "remap21478",
  "remap24356",
]
reason = "8 patterns of the new registers, which the ECO hangs on existing leaves of the clock tree, and the 1853 gates of release 1.0 that drove only the old inputs of the APB response registers (the read multiplexer) and were removed as dead"
