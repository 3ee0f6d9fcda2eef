# Written by make eco-except from the ECO netlist stage's report: the gates of 1.0 that the
# sweep removed once the change left them without a load.
[frozen]
except = [
    '_2729_',
    '_2730_',
    '_2731_',
    '_2734_',
    '_2736_',
    '_2739_',
    '_2740_',
    '_2741_',
    '_2742_',
    '_2743_',
    '_2744_',
    '_2745_',
    '_2746_',
    '_2747_',
    '_2751_',
    '_2752_',
    '_2753_',
    '_2754_',
    '_2755_',
    '_2756_',
    '_2757_',
    '_2758_',
    '_2759_',
    '_2760_',
    '_2762_',
    '_2763_',
    '_2767_',
    '_2768_',
    '_2769_',
    '_2770_',
    '_2771_',
    '_2772_',
    '_2774_',
    '_2775_',
    '_2776_',
    '_2779_',
    '_2780_',
    '_2781_',
    '_2782_',
    '_2783_',
    '_2784_',
    '_2785_',
    '_2786_',
    '_2787_',
    '_2788_',
    '_2789_',
    '_2790_',
    '_2791_',
    '_2792_',
    '_2796_',
    '_2797_',
    '_2798_',
    '_2799_',
    '_2801_',
    '_2802_',
    '_2803_',
    '_2805_',
    '_2806_',
    '_2807_',
    '_2808_',
    '_2813_',
    '_2818_',
    '_2819_',
    '_2822_',
    '_2825_',
    '_2827_',
    '_2829_',
    '_2830_',
    '_2831_',
    '_2832_',
    '_2834_',
    '_2835_',
    '_2836_',
    '_2837_',
    '_2844_',
    '_2847_',
    'load_slew5925',
    'load_slew5937',
    'rebuffer1108',
    'rebuffer1109',
    'rebuffer2899',
    'rebuffer2901',
    'rebuffer2904',
    'rebuffer2905',
    'rebuffer2906',
    'rebuffer2907',
    'rebuffer2909',
    'rebuffer2910',
    'rebuffer2911',
    'rebuffer2912',
    'rebuffer2932',
    'rebuffer2933',
    'rebuffer2940',
    'rebuffer2941',
    'rebuffer2946',
    'rebuffer2947',
    'rebuffer5435',
    'rebuffer5453',
    'rebuffer5459',
    'rebuffer5468',
    'remap7837',
    'remap7838',
    'remap7839',
    'remap7840',
    'remap7841',
    'remap7842',
    'remap7843',
    'remap7844',
    'remap7845',
    'remap7846',
    'remap7954',
    'remap7955',
    'remap7956',
    'remap7957',
    'remap7958',
    'remap7959',
    'remap7960',
    'remap7961',
    'remap7962',
    'remap7963',
    'remap7964',
    'remap7965',
    'remap7966',
    'remap7967',
    'remap7968',
    'remap7969',
    'remap7970',
    'remap7971',
    'remap7972',
    'remap8036',
    'remap8037',
    'remap8038',
    'remap8039',
    'remap8040',
    'remap8041',
    'remap8042',
    'remap8043',
    'remap8044',
    'remap8045',
    'remap8046',
    'remap8047',
    'remap8048',
    'remap8049',
    'remap8050',
    'remap8051',
    'remap8052',
    'remap8097',
    'remap8098',
    'remap8099',
    'remap8100',
    'remap8101',
    'remap8102',
    'remap8103',
    'remap8104',
    'remap8105',
    'remap8106',
    'remap8107',
    'remap8108',
    'remap8109',
    'remap8110',
    'remap8111',
    'remap8178',
    'remap8179',
    'remap8180',
    'remap8184',
    'remap8185',
    'remap8186',
    'remap8187',
    'remap8250',
    'remap8251',
    'remap8253',
    'remap8254',
    'remap8255',
    'remap8256',
    'remap8257',
    'remap8258',
    'remap8259',
    'remap8260',
    'remap8263',
    'remap8264',
    'remap8301',
    'remap8302',
    'remap8303',
    'remap8304',
    'remap8336',
    'remap8337',
    'remap8338',
    'remap8339',
    'remap8340',
    'remap8341',
    'remap8342',
    'remap8343',
    'remap8426',
    'remap8427',
    'remap8428',
    'remap8429',
    'remap8430',
    'remap8502',
    'remap8503',
    'remap8504',
    'remap8505',
    'remap8506',
    'remap8602',
    'remap8661',
    'remap8662',
    'remap8663',
    'remap8664',
    'remap8722',
    'remap8733',
    'remap8734',
    'u_config._423_',
    'u_config._440_',
    'u_config._448_',
    'u_config._449_',
    'u_config._450_',
    'u_config._451_',
    'u_config._452_',
    'u_config._453_',
    'u_config._454_',
    'u_config._455_',
    'u_config._456_',
    'u_config._457_',
    'u_config._458_',
    'u_config._482_',
    'u_config._483_',
    'u_config._484_',
    'u_config._485_',
    'u_config._486_',
    'u_config._487_',
    'u_config._488_',
    'u_config._489_',
    'u_config._490_',
    'u_config._496_',
    'u_config._497_',
    'u_config._498_',
    'u_config._499_',
    'u_config._500_',
    'u_config._501_',
    'u_config._502_',
    'u_config._503_',
    'u_config._504_',
    'u_config._505_',
    'u_config._506_',
    'u_config._507_',
    'u_config._508_',
    'u_config._509_',
    'u_config._510_',
    'u_config._512_',
    'u_config._514_',
    'u_config._515_',
    'u_config._550_',
    'u_config._551_',
    'u_config._593_',
    'u_config._594_',
    'u_regport._353_',
    'u_regport._354_',
    'u_regport._355_',
    'u_regport._358_',
    'u_regport._359_',
    'u_regport._360_',
    'u_regport._361_',
    'u_regport._363_',
    'u_regport._365_',
    'u_regport._366_',
    'u_regport._367_',
    'u_regport._368_',
    'u_weight._06322_',
    'u_weight._06323_',
    'u_weight._06324_',
    'u_weight._06328_',
    'u_weight._06331_',
    'u_weight._06332_',
    'u_weight._06334_',
    'u_weight._06335_',
    'u_weight._06338_',
    'u_weight._06377_',
    'u_weight._06380_',
    'u_weight._06385_',
    'u_weight._06670_',
    'u_weight._06671_',
    'u_weight._06672_',
    'u_weight._06673_',
    'u_weight._06674_',
    'u_weight._06675_',
    'u_weight._06676_',
    'u_weight._06679_',
    'u_weight._06680_',
    'u_weight._06681_',
    'u_weight._06682_',
    'u_weight._06683_',
    'u_weight._06684_',
    'u_weight._06685_',
    'u_weight._06690_',
    'u_weight._06694_',
    'u_weight._06925_',
    'u_weight._06928_',
    'u_weight._06931_',
    'u_weight._06934_',
    'u_weight._07088_',
    'u_weight._07089_',
    'u_weight._07092_',
    'u_weight._07093_',
    'u_weight._07096_',
    'u_weight._07097_',
    'u_weight._07099_',
    'u_weight._07101_',
    'u_weight._07106_',
    'u_weight._07109_',
    'u_weight._07111_',
    'u_weight._07112_',
    'u_weight._07113_',
    'u_weight._07118_',
    'u_weight._07119_',
    'u_weight._07122_',
    'u_weight._07123_',
    'u_weight._07124_',
    'u_weight._07126_',
    'u_weight._07127_',
    'u_weight._07129_',
    'u_weight._07131_',
    'u_weight._07132_',
    'u_weight._07133_',
    'u_weight._07134_',
    'u_weight._07137_',
    'u_weight._07140_',
    'u_weight._07143_',
    'u_weight._07144_',
    'u_weight._07147_',
    'u_weight._07148_',
    'u_weight._07152_',
    'u_weight._07153_',
    'u_weight._07154_',
    'u_weight._07156_',
    'u_weight._07157_',
    'u_weight._07162_',
    'u_weight._07163_',
    'u_weight._07166_',
    'u_weight._07167_',
    'u_weight._07168_',
    'u_weight._07169_',
    'u_weight._07173_',
    'u_weight._07174_',
    'u_weight._07175_',
    'u_weight._07178_',
    'u_weight._07181_',
    'u_weight._07183_',
    'u_weight._07186_',
    'u_weight._07504_',
    'u_weight._07510_',
    'u_weight._07511_',
    'u_weight._07512_',
    'u_weight._07514_',
    'u_weight._07517_',
    'u_weight._07523_',
    'u_weight._07526_',
    'u_weight._07529_',
    'u_weight._07533_',
    'u_weight._07534_',
    'u_weight._07535_',
    'u_weight._07536_',
    'u_weight._07537_',
    'u_weight._07538_',
    'u_weight._07541_',
    'u_weight._07544_',
    'u_weight._07546_',
    'u_weight._07549_',
    'u_weight._07551_',
    'u_weight._07553_',
    'u_weight._07554_',
    'u_weight._07556_',
    'u_weight._07557_',
    'u_weight._07558_',
    'u_weight._07559_',
    'u_weight._07561_',
    'u_weight._07562_',
    'u_weight._07563_',
    'u_weight._07564_',
    'u_weight._07565_',
    'u_weight._07568_',
    'u_weight._07570_',
    'u_weight._07571_',
    'u_weight._07575_',
    'u_weight._07576_',
    'u_weight._07588_',
    'u_weight._07609_',
    'u_weight._07610_',
    'u_weight._07611_',
    'u_weight._07614_',
    'u_weight._07691_',
    'u_weight._07846_',
    'u_weight._08181_',
    'u_weight._08183_',
    'u_weight._08184_',
    'u_weight._08186_',
    'u_weight._08188_',
    'u_weight._08189_',
    'u_weight._08192_',
    'u_weight._08196_',
    'u_weight._08198_',
    'u_weight._08201_',
    'u_weight._08204_',
    'u_weight._08207_',
    'u_weight._08209_',
    'u_weight._08211_',
    'u_weight._08214_',
    'u_weight._08217_',
    'u_weight._08218_',
    'u_weight._08222_',
    'u_weight._08224_',
    'u_weight._08226_',
    'u_weight._08227_',
    'u_weight._08228_',
    'u_weight._08232_',
    'u_weight._08233_',
    'u_weight._08236_',
    'u_weight._08237_',
    'u_weight._08240_',
    'u_weight._08241_',
    'u_weight._08242_',
    'u_weight._08246_',
    'u_weight._08248_',
    'u_weight._08249_',
    'u_weight._08250_',
    'u_weight._08253_',
    'u_weight._08539_',
    'u_weight._08541_',
    'u_weight._08789_',
    'u_weight._08790_',
    'u_weight._08792_',
    'u_weight._08795_',
    'u_weight._08796_',
    'u_weight._08797_',
    'u_weight._08800_',
    'u_weight._08801_',
    'u_weight._08802_',
    'u_weight._08805_',
    'u_weight._08810_',
    'u_weight._08811_',
    'u_weight._08814_',
    'u_weight._08851_',
    'u_weight._08852_',
    'u_weight._08855_',
    'u_weight._09082_',
    'u_weight._10368_',
    'u_weight._10369_',
    'u_weight._10370_',
    'u_weight._10371_',
    'u_weight._10372_',
    'u_weight._10415_',
    'u_weight._10416_',
    'u_weight._10493_',
    'u_weight._10494_',
    'u_weight._10740_',
    'u_weight._10872_',
    'u_weight._10948_',
    'u_weight._10949_',
    'u_weight._10950_',
    'u_weight._11000_',
    'u_weight._11013_',
    'u_weight._11018_',
    'u_weight._11027_',
    'u_weight._11028_',
    'u_weight._11029_',
    'u_weight._11040_',
    'u_weight._11041_',
    'u_weight._11042_',
    'u_weight._11052_',
    'u_weight._11157_',
    'u_weight._11159_',
    'u_weight._11160_',
    'u_weight._11162_',
    'u_weight._11163_',
    'u_weight._11164_',
    'u_weight._11165_',
    'u_weight._11166_',
    'u_weight._11167_',
    'u_weight._11168_',
    'u_weight._11169_',
    'u_weight._11170_',
    'u_weight._11171_',
    'u_weight._11172_',
    'u_weight._11173_',
    'u_weight._11174_',
    'u_weight._11175_',
    'u_weight._11176_',
    'u_weight._11177_',
    'u_weight._11178_',
    'u_weight._11182_',
    'u_weight._11184_',
    'u_weight._11185_',
    'u_weight._11186_',
    'u_weight._11187_',
    'u_weight._11188_',
    'u_weight._11189_',
    'u_weight._11190_',
    'u_weight._11191_',
    'u_weight._11192_',
    'u_weight._11193_',
    'u_weight._11194_',
    'u_weight._11195_',
    'u_weight._11196_',
    'u_weight._11197_',
    'u_weight._11198_',
    'u_weight._11199_',
    'u_weight._11200_',
    'u_weight._11201_',
    'u_weight._11202_',
    'u_weight._11203_',
    'u_weight._11204_',
    'u_weight._11205_',
    'u_weight._11206_',
    'u_weight._11207_',
    'u_weight._11208_',
    'u_weight._11209_',
    'u_weight._11210_',
    'u_weight._11211_',
    'u_weight._11212_',
    'u_weight._11213_',
    'u_weight._11214_',
    'u_weight._11215_',
    'u_weight._11216_',
    'u_weight._11217_',
    'u_weight._11218_',
    'u_weight._11219_',
    'u_weight._11220_',
    'u_weight._11221_',
    'u_weight._11222_',
    'u_weight._11224_',
    'u_weight._11225_',
    'u_weight._11226_',
    'u_weight._11227_',
    'u_weight._11228_',
    'u_weight._11229_',
    'u_weight._11230_',
    'u_weight._11231_',
    'u_weight._11232_',
    'u_weight._11233_',
    'u_weight._11234_',
    'u_weight._11235_',
    'u_weight._11236_',
    'u_weight._11237_',
    'u_weight._11238_',
    'u_weight._11239_',
    'u_weight._11240_',
    'u_weight._11241_',
    'u_weight._11242_',
    'u_weight._11243_',
    'u_weight._11244_',
    'u_weight._11245_',
    'u_weight._11246_',
    'u_weight._11247_',
    'u_weight._11248_',
    'u_weight._11249_',
    'u_weight._11250_',
    'u_weight._11251_',
    'u_weight._11252_',
    'u_weight._11253_',
    'u_weight._11254_',
    'u_weight._11255_',
    'u_weight._11256_',
    'u_weight._11257_',
    'u_weight._11258_',
    'u_weight._11259_',
    'u_weight._11260_',
    'u_weight._11261_',
    'u_weight._11262_',
    'u_weight._11263_',
    'u_weight._11264_',
    'u_weight._11265_',
    'u_weight._11266_',
    'u_weight._11267_',
    'u_weight._11268_',
    'u_weight._11269_',
    'u_weight._11270_',
    'u_weight._11271_',
    'u_weight._11272_',
    'u_weight._11273_',
    'u_weight._11274_',
    'u_weight._11278_',
    'u_weight._11279_',
    'u_weight._11280_',
    'u_weight._11281_',
    'u_weight._11282_',
    'u_weight._11283_',
    'u_weight._11284_',
    'u_weight._11285_',
    'u_weight._11286_',
    'u_weight._11287_',
    'u_weight._11288_',
    'u_weight._11289_',
    'u_weight._11290_',
    'u_weight._11291_',
    'u_weight._11292_',
    'u_weight._11293_',
    'u_weight._11295_',
    'u_weight._11297_',
    'u_weight._11298_',
    'u_weight._11299_',
    'u_weight._11300_',
    'u_weight._11301_',
    'u_weight._11302_',
    'u_weight._11303_',
    'u_weight._11304_',
    'u_weight._11305_',
    'u_weight._11306_',
    'u_weight._11307_',
    'u_weight._11308_',
    'u_weight._11311_',
    'u_weight._11312_',
    'u_weight._11314_',
    'u_weight._11315_',
    'u_weight._11316_',
    'u_weight._11317_',
    'u_weight._11318_',
    'u_weight._11319_',
    'u_weight._11320_',
    'u_weight._11321_',
    'u_weight._11322_',
    'u_weight._11323_',
    'u_weight._11324_',
    'u_weight._11325_',
    'u_weight._11326_',
    'u_weight._11327_',
    'u_weight._11328_',
    'u_weight._11329_',
    'u_weight._11330_',
    'u_weight._11331_',
    'u_weight._11335_',
    'u_weight._11336_',
    'u_weight._11337_',
    'u_weight._11338_',
    'u_weight._11339_',
    'u_weight._11340_',
    'u_weight._11341_',
    'u_weight._11342_',
    'u_weight._11431_',
    'u_weight._11434_',
    'u_weight._11435_',
    'u_weight._11436_',
    'u_weight._11438_',
    'u_weight._11440_',
    'u_weight._11441_',
    'u_weight._11442_',
    'u_weight._11443_',
    'u_weight._11444_',
    'u_weight._11445_',
    'u_weight._11450_',
    'u_weight._11451_',
    'u_weight._11452_',
    'u_weight._11453_',
    'u_weight._11454_',
    'u_weight._11455_',
    'u_weight._11456_',
    'u_weight._11457_',
    'u_weight._11458_',
    'u_weight._11459_',
    'u_weight._11460_',
    'u_weight._11461_',
    'u_weight._11462_',
    'u_weight._11463_',
    'u_weight._11464_',
    'u_weight._11465_',
    'u_weight._11466_',
    'u_weight._11467_',
    'u_weight._11469_',
    'u_weight._11470_',
    'u_weight._11473_',
    'u_weight._11474_',
    'u_weight._11475_',
    'u_weight._11476_',
    'u_weight._11477_',
    'u_weight._11478_',
    'u_weight._11479_',
    'u_weight._11480_',
    'u_weight._11481_',
    'u_weight._11482_',
    'u_weight._11483_',
    'u_weight._11484_',
    'u_weight._11485_',
    'u_weight._11486_',
    'u_weight._11487_',
    'u_weight._11488_',
    'u_weight._11489_',
    'u_weight._11490_',
    'u_weight._11491_',
    'u_weight._11492_',
    'u_weight._11493_',
    'u_weight._11494_',
    'u_weight._11495_',
    'u_weight._11496_',
    'u_weight._11497_',
    'u_weight._11498_',
    'u_weight._11499_',
    'u_weight._11500_',
    'u_weight._11501_',
    'u_weight._11502_',
    'u_weight._11503_',
    'u_weight._11504_',
    'u_weight._11505_',
    'u_weight._11506_',
    'u_weight._11507_',
    'u_weight._11508_',
    'u_weight._11509_',
    'u_weight._11510_',
    'u_weight._11511_',
    'u_weight._11512_',
    'u_weight._11513_',
    'u_weight._11514_',
    'u_weight._11515_',
    'u_weight._11516_',
    'u_weight._11517_',
    'u_weight._11518_',
    'u_weight._11519_',
    'u_weight._11520_',
    'u_weight._11521_',
    'u_weight._11522_',
    'u_weight._11523_',
    'u_weight._11524_',
    'u_weight._11525_',
    'u_weight._11526_',
    'u_weight._11527_',
    'u_weight._11528_',
    'u_weight._11529_',
    'u_weight._11530_',
    'u_weight._11531_',
    'u_weight._11532_',
    'u_weight._11533_',
    'u_weight._11534_',
    'u_weight._11535_',
    'u_weight._11536_',
    'u_weight._11537_',
    'u_weight._11538_',
    'u_weight._11539_',
    'u_weight._11540_',
    'u_weight._11541_',
    'u_weight._11542_',
    'u_weight._11543_',
    'u_weight._11544_',
    'u_weight._11545_',
    'u_weight._11546_',
    'u_weight._11547_',
    'u_weight._11548_',
    'u_weight._11549_',
    'u_weight._11550_',
    'u_weight._11551_',
    'u_weight._11552_',
    'u_weight._11553_',
    'u_weight._11554_',
    'u_weight._11555_',
    'u_weight._11556_',
    'u_weight._11557_',
    'u_weight._11558_',
    'u_weight._11559_',
    'u_weight._11560_',
    'u_weight._11561_',
    'u_weight._11562_',
    'u_weight._11563_',
    'u_weight._11564_',
    'u_weight._11565_',
    'u_weight._11566_',
    'u_weight._11567_',
    'u_weight._11568_',
    'u_weight._11569_',
    'u_weight._11570_',
    'u_weight._11571_',
    'u_weight._11572_',
    'u_weight._11573_',
    'u_weight._11574_',
    'u_weight._11575_',
    'u_weight._11576_',
    'u_weight._11577_',
    'u_weight._11578_',
    'u_weight._11579_',
    'u_weight._11584_',
    'u_weight._11585_',
    'u_weight._11586_',
    'u_weight._11587_',
    'u_weight._11588_',
    'u_weight._11589_',
    'u_weight._11590_',
    'u_weight._11591_',
    'u_weight._11592_',
    'u_weight._11593_',
    'u_weight._11594_',
    'u_weight._11595_',
    'u_weight._11596_',
    'u_weight._11597_',
    'u_weight._11598_',
    'u_weight._11599_',
    'u_weight._11600_',
    'u_weight._11601_',
    'u_weight._11602_',
    'u_weight._11603_',
    'u_weight._11604_',
    'u_weight._11606_',
    'u_weight._11607_',
    'u_weight._11615_',
    'u_weight._11617_',
    'u_weight._11618_',
    'u_weight._11619_',
    'u_weight._11620_',
    'u_weight._11621_',
    'u_weight._11622_',
    'u_weight._11623_',
    'u_weight._11624_',
    'u_weight._11625_',
    'u_weight._11626_',
    'u_weight._11627_',
    'u_weight._11628_',
    'u_weight._11629_',
    'u_weight._11630_',
    'u_weight._11631_',
    'u_weight._11632_',
    'u_weight._11633_',
    'u_weight._11634_',
    'u_weight._11635_',
    'u_weight._11636_',
    'u_weight._11637_',
    'u_weight._11638_',
    'u_weight._11639_',
    'u_weight._11653_',
    'u_weight._11654_',
    'u_weight._11655_',
    'u_weight._11656_',
    'u_weight._11657_',
    'u_weight._11658_',
    'u_weight._11659_',
    'u_weight._11660_',
    'u_weight._11661_',
]
