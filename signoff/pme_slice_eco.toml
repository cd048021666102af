# ============================================================================
# pme_slice_eco.toml : sign-off of the slice after the saturation ECO
# ============================================================================

include = "signoff/pme_slice.limits.toml"
design  = "designs/pme_slice_eco.json"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pme_slice.sdc"]
vars = { PME_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pme_slice.sdc"]
vars = { PME_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The reset comes from a copy of the top's reset register placed beside
# the pin, so the top keeps 300 ps of the cycle for it
[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.3]

# Every port delay leaves at least 500 ps of the 833 ps cycle to the top
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan, and scan_out stays tied low in the RTL until then"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The patched netlist's cones of the 512 accumulate registers hold 1,683
# cells. Timing repair may add half as many again.
[[goal]]
figure = "cells_added"
max    = 2524

# The cones drive 1,856 nets and read 776 register outputs, 2,632 nets in
# all. The router may move up to twice as many neighbours to fit them.
[[goal]]
figure = "nets_rerouted"
max    = 7896

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco/start.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "the ECO replaces the fan-in cones of the accumulate registers in every bank, so the old gates of those cones are removed"
# Written by make eco-except from the ECO's list of removed cells
except = [
  "_30690_", "_30693_", "_30694_", "_30696_", "_30697_", "_32869_",
  "_32871_", "_32872_", "_32873_", "_32874_", "_32875_", "_32876_",
  "_32877_", "_32878_", "_32879_", "_32880_", "_32881_", "_32882_",
  "_32883_", "_32884_", "_32885_", "_32886_", "_32887_", "_32888_",
  "_32889_", "_32890_", "_32891_", "_32892_", "_32893_", "_32894_",
  "_32895_", "_32896_", "_32897_", "_32898_", "_32899_", "_32900_",
  "_32901_", "_32902_", "_32903_", "_32904_", "_32905_", "_32906_",
  "_32907_", "_32908_", "_32909_", "_32910_", "_32911_", "_32912_",
  "_32913_", "_32914_", "_32915_", "_32916_", "_32917_", "_32918_",
  "_32919_", "_32920_", "_32921_", "_32922_", "_32923_", "_32924_",
  "_32925_", "_32926_", "_32927_", "_32928_", "_32929_", "_32930_",
  "_32931_", "_32932_", "_32933_", "_32934_", "_32935_", "_32936_",
  "_32937_", "_32938_", "_32939_", "_32940_", "_32941_", "_32942_",
  "_32943_", "_32944_", "_32945_", "_32946_", "_32947_", "_32948_",
  "_32949_", "_32950_", "_32951_", "_32952_", "_32953_", "_32954_",
  "_32955_", "_32956_", "_32957_", "_32958_", "_32959_", "_32960_",
  "_32961_", "_32962_", "_32963_", "_32964_", "_32965_", "_32966_",
  "_32967_", "_32968_", "_32969_", "_32970_", "_32971_", "_32972_",
  "_32973_", "_32974_", "_32975_", "_32976_", "_32977_", "_32978_",
  "_32979_", "_32980_", "_32981_", "_32982_", "_32983_", "_32984_",
  "_32985_", "_32986_", "_32987_", "_32988_", "_32989_", "_32990_",
  "_32991_", "_32992_", "_32993_", "_32994_", "_32995_", "_32996_",
  "_32997_", "_32998_", "_32999_", "_33000_", "_33001_", "_33002_",
  "_33003_", "_33004_", "_33005_", "_33006_", "_33007_", "_33008_",
  "_33009_", "_33010_", "_33011_", "_33012_", "_33013_", "_33014_",
  "_33015_", "_33016_", "_33017_", "_33018_", "_33019_", "_33020_",
  "_33021_", "_33022_", "_33023_", "_33024_", "_33025_", "_33026_",
  "_33027_", "_33028_", "_33029_", "_33030_", "_33031_", "_33032_",
  "_33033_", "_33034_", "_33035_", "_33036_", "_33037_", "_33038_",
  "_33039_", "_33040_", "_33041_", "_33042_", "_33043_", "_33044_",
  "_33045_", "_33046_", "_33047_", "_33048_", "_33049_", "_33050_",
  "_33051_", "_33052_", "_33053_", "_33054_", "_33055_", "_33056_",
  "_33057_", "_33058_", "_33059_", "_33062_", "_33063_", "_33064_",
  "_33065_", "_33066_", "_33067_", "_33068_", "_33069_", "_33070_",
  "_33071_", "_33074_", "_33075_", "_33076_", "_33077_", "_33078_",
  "_33079_", "_33080_", "_33081_", "_33082_", "_33083_", "_33084_",
  "_33085_", "_33086_", "_33087_", "_33088_", "_33089_", "_33090_",
  "_33091_", "_33092_", "_33093_", "_33094_", "_33095_", "_33096_",
  "_33097_", "_33098_", "_33099_", "_33100_", "_33101_", "_33102_",
  "_33103_", "_33104_", "_33105_", "_33106_", "_33107_", "_33108_",
  "_33110_", "_33111_", "_33112_", "_33113_", "_33114_", "_33115_",
  "_33116_", "_33117_", "_33118_", "_33119_", "_33120_", "_33121_",
  "_33122_", "_33123_", "_33124_", "_33125_", "_33126_", "_33127_",
  "_33128_", "_33129_", "_33130_", "_33131_", "_33132_", "_33133_",
  "_33134_", "_33135_", "_33136_", "_33137_", "_33138_", "_33139_",
  "_33140_", "_33141_", "_33142_", "_33143_", "_33144_", "_33145_",
  "_33146_", "_33147_", "_33148_", "_33149_", "_33150_", "_33151_",
  "_33152_", "_33153_", "_33154_", "_33155_", "_33156_", "_33157_",
  "_33158_", "_33159_", "_33160_", "_33161_", "_33162_", "_33163_",
  "_33164_", "_33165_", "_33166_", "_33167_", "_33168_", "_33169_",
  "_33170_", "_33171_", "_33172_", "_33173_", "_33174_", "_33175_",
  "_33176_", "_33177_", "_33178_", "_33179_", "_33180_", "_33181_",
  "_33182_", "_33183_", "_33184_", "_33185_", "_33186_", "_33187_",
  "_33188_", "_33189_", "_33190_", "_33191_", "_33192_", "_33193_",
  "_33194_", "_33195_", "_33196_", "_33197_", "_33198_", "_33199_",
  "_33200_", "_33201_", "_33202_", "_33203_", "_33204_", "_33205_",
  "_33206_", "_33207_", "_33208_", "_33209_", "_33210_", "_33211_",
  "_33212_", "_33213_", "_33214_", "_33215_", "_33216_", "_33217_",
  "_33218_", "_33219_", "_33220_", "_33221_", "_33222_", "_33223_",
  "_33224_", "_33225_", "_33226_", "_33227_", "_33228_", "_33229_",
  "_33230_", "_33231_", "_33232_", "_33233_", "_33234_", "_33235_",
  "_33236_", "_33237_", "_33238_", "_33239_", "_33240_", "_33241_",
  "_33242_", "_33243_", "_33244_", "_33245_", "_33246_", "_33273_",
  "_33274_", "_33275_", "_33276_", "_33277_", "_33278_", "_33279_",
  "_33280_", "_33281_", "_33282_", "_33283_", "_33284_", "_33287_",
  "_33288_", "_33289_", "_33290_", "_33291_", "_33292_", "_33293_",
  "_33294_", "_33295_", "_33296_", "_33297_", "_33298_", "_33299_",
  "_33300_", "_33301_", "_33302_", "_33303_", "_33304_", "_33305_",
  "_33306_", "_33307_", "_33308_", "_33309_", "_33310_", "_33311_",
  "_33312_", "_33313_", "_33314_", "_33315_", "_33316_", "_33317_",
  "_33318_", "_33319_", "_33320_", "_33323_", "_33324_", "_33325_",
  "_33326_", "_33327_", "_33328_", "_33329_", "_33330_", "_33331_",
  "_33332_", "_33333_", "_33335_", "_33336_", "_33337_", "_33338_",
  "_33339_", "_33340_", "_33341_", "_33342_", "_33343_", "_33344_",
  "_33345_", "_33346_", "_33347_", "_33348_", "_33349_", "_33350_",
  "_33351_", "_33352_", "_33353_", "_33354_", "_33355_", "_33358_",
  "_33359_", "_33360_", "_33361_", "_33362_", "_33365_", "_33366_",
  "_33367_", "_33368_", "_33369_", "_33370_", "_33371_", "_33373_",
  "_33374_", "_33375_", "_33376_", "_33377_", "_33380_", "_33381_",
  "_33382_", "_33383_", "_33384_", "_33385_", "_33386_", "_33387_",
  "_33388_", "_33389_", "_33390_", "_33391_", "_33392_", "_33393_",
  "_33394_", "_33395_", "_33396_", "_33397_", "_33398_", "_33399_",
  "_33400_", "_33401_", "_33402_", "_33403_", "_33404_", "_33405_",
  "_33406_", "_33407_", "_33408_", "_33409_", "_33410_", "_33411_",
  "_33412_", "_33413_", "_33414_", "_33415_", "_33416_", "_33417_",
  "_33418_", "_33419_", "_33420_", "_33421_", "_33422_", "_33423_",
  "_33424_", "_33425_", "_33426_", "_33427_", "_33428_", "_33429_",
  "_33430_", "_33431_", "_33432_", "_33433_", "_33434_", "_33435_",
  "_33436_", "_33437_", "_33438_", "_33439_", "_33440_", "_33441_",
  "_33442_", "_33443_", "_33444_", "_33445_", "_33446_", "_33447_",
  "_33448_", "_33449_", "_33450_", "_33451_", "_33452_", "_33453_",
  "_33454_", "_33455_", "_33456_", "_33457_", "_33458_", "_33459_",
  "_33460_", "_33461_", "_33462_", "_33463_", "_33469_", "_33472_",
  "_33473_", "_33474_", "_33475_", "_33476_", "_33477_", "_33478_",
  "_33479_", "_33480_", "_33481_", "_33482_", "_33483_", "_33484_",
  "_33485_", "_33486_", "_33487_", "_33488_", "_33489_", "_33490_",
  "_33491_", "_33492_", "_33493_", "_33494_", "_33495_", "_33496_",
  "_33497_", "_33498_", "_33499_", "_33500_", "_33501_", "_33502_",
  "_33503_", "_33504_", "_33505_", "_33506_", "_33507_", "_33508_",
  "_33509_", "_33510_", "_33511_", "_33512_", "_33513_", "_33514_",
  "_33515_", "_33516_", "_33517_", "_33518_", "_33519_", "_33520_",
  "_33521_", "_33522_", "_33523_", "_33524_", "_33525_", "_33526_",
  "_33527_", "_33528_", "_33529_", "_33530_", "_33531_", "_33532_",
  "_33533_", "_33534_", "_33535_", "_33536_", "_33537_", "_33538_",
  "_33539_", "_33540_", "_33541_", "_33542_", "_33543_", "_33544_",
  "_33545_", "_33546_", "_33547_", "_33548_", "_33549_", "_33550_",
  "_33551_", "_33552_", "_33553_", "_33554_", "_33555_", "_33556_",
  "_33557_", "_33558_", "_33559_", "_33560_", "_33561_", "_33562_",
  "_33563_", "_33564_", "_33565_", "_33566_", "_33567_", "_33568_",
  "_33569_", "_33570_", "_33571_", "_33572_", "_33573_", "_33574_",
  "_33575_", "_33576_", "_33577_", "_33578_", "_33579_", "_33580_",
  "_33581_", "_33582_", "_33583_", "_33584_", "_33585_", "_33586_",
  "_33587_", "_33588_", "_33589_", "_33590_", "_33591_", "_33592_",
  "_33593_", "_33594_", "_33595_", "_33596_", "_33597_", "_33598_",
  "_33599_", "_33600_", "_33601_", "_33602_", "_33603_", "_33604_",
  "_33605_", "_33606_", "_33607_", "_33608_", "_33609_", "_33610_",
  "_33612_", "_33613_", "_33614_", "_33615_", "_33616_", "_33617_",
  "_33618_", "_33619_", "_33620_", "_33621_", "_33622_", "_33623_",
  "_33624_", "_33625_", "_33626_", "_33627_", "_33628_", "_33629_",
  "_33630_", "_33631_", "_33632_", "_33633_", "_33660_", "_33661_",
  "_33662_", "_33663_", "_33664_", "_33666_", "_33667_", "_33668_",
  "_33669_", "_33672_", "_33673_", "_33674_", "_33675_", "_33676_",
  "_33677_", "_33678_", "_33679_", "_33680_", "_33681_", "_33682_",
  "_33683_", "_33684_", "_33685_", "_33686_", "_33687_", "_33688_",
  "_33689_", "_33690_", "_33691_", "_33692_", "_33693_", "_33694_",
  "_33695_", "_33696_", "_33697_", "_33698_", "_33699_", "_33700_",
  "_33701_", "_33702_", "_33703_", "_33704_", "_33705_", "_33706_",
  "_33707_", "_33708_", "_33709_", "_33710_", "_33711_", "_33712_",
  "_33713_", "_33714_", "_33715_", "_33716_", "_33717_", "_33718_",
  "_33719_", "_33720_", "_33721_", "_33722_", "_33723_", "_33724_",
  "_33725_", "_33726_", "_33727_", "_33728_", "_33729_", "_33730_",
  "_33731_", "_33732_", "_33733_", "_33734_", "_33735_", "_33736_",
  "_33737_", "_33738_", "_33739_", "_33740_", "_33741_", "_33742_",
  "_33743_", "_33744_", "_33745_", "_33746_", "_33747_", "_33748_",
  "_33749_", "_33750_", "_33751_", "_33752_", "_33753_", "_33754_",
  "_33755_", "_33756_", "_33757_", "_33758_", "_33759_", "_33760_",
  "_33761_", "_33762_", "_33763_", "_33764_", "_33765_", "_33766_",
  "_33767_", "_33768_", "_33769_", "_33770_", "_33771_", "_33772_",
  "_33773_", "_33774_", "_33775_", "_33776_", "_33777_", "_33778_",
  "_33779_", "_33780_", "_33781_", "_33782_", "_33783_", "_33784_",
  "_33785_", "_33786_", "_33787_", "_33788_", "_33789_", "_33790_",
  "_33791_", "_33792_", "_33793_", "_33794_", "_33795_", "_33796_",
  "_33797_", "_33798_", "_33799_", "_33800_", "_33801_", "_33802_",
  "_33803_", "_33804_", "_33805_", "_33806_", "_33807_", "_33808_",
  "_33809_", "_33810_", "_33811_", "_33812_", "_33813_", "_33814_",
  "_33815_", "_33816_", "_33817_", "_33818_", "_33819_", "_33820_",
  "_33821_", "_33822_", "_33823_", "_33824_", "_33825_", "_33826_",
  "_33827_", "_33828_", "_33829_", "_33830_", "_33831_", "_33832_",
  "_33833_", "_33834_", "_33835_", "_33836_", "_33840_", "_33841_",
  "_33842_", "_33843_", "_33844_", "_33845_", "_33846_", "_33847_",
  "_33848_", "_33849_", "_33850_", "_33851_", "_33852_", "_33853_",
  "_33854_", "_33855_", "_33856_", "_33857_", "_33858_", "_33859_",
  "_33860_", "_33861_", "_33862_", "_33863_", "_33864_", "_33865_",
  "_33866_", "_33867_", "_33868_", "_33869_", "_33870_", "_33871_",
  "_33872_", "_33873_", "_33874_", "_33875_", "_33876_", "_33877_",
  "_33878_", "_33879_", "_33880_", "_33881_", "_33882_", "_33883_",
  "_33884_", "_33885_", "_33886_", "_33887_", "_33888_", "_33889_",
  "_33890_", "_33891_", "_33892_", "_33893_", "_33894_", "_33895_",
  "_33896_", "_33897_", "_33898_", "_33899_", "_33900_", "_33901_",
  "_33902_", "_33903_", "_33904_", "_33905_", "_33906_", "_33907_",
  "_33908_", "_33909_", "_33910_", "_33911_", "_33912_", "_33913_",
  "_33914_", "_33915_", "_33916_", "_33917_", "_33918_", "_33919_",
  "_33920_", "_33921_", "_33922_", "_33923_", "_33924_", "_33925_",
  "_33926_", "_33927_", "_33928_", "_33929_", "_33930_", "_33931_",
  "_33932_", "_33933_", "_33934_", "_33935_", "_33936_", "_33937_",
  "_33938_", "_33939_", "_33940_", "_33941_", "_33942_", "_33943_",
  "_33944_", "_33945_", "_33946_", "_33947_", "_33948_", "_33949_",
  "_33950_", "_33951_", "_33952_", "_33953_", "_33954_", "_33955_",
  "_33956_", "_33957_", "_33958_", "_33959_", "_33960_", "_33961_",
  "_33962_", "_33963_", "_33964_", "_33965_", "_33966_", "_33967_",
  "_33968_", "_33969_", "_33970_", "_33971_", "_33972_", "_33973_",
  "_33974_", "_33975_", "_33976_", "_33977_", "_33978_", "_33979_",
  "_33980_", "_33981_", "_33982_", "_33983_", "_33984_", "_33985_",
  "_33986_", "_33987_", "_33988_", "_33989_", "_33990_", "_33991_",
  "_33992_", "_33993_", "_33994_", "_33995_", "_33996_", "_33997_",
  "_33998_", "_33999_", "_34000_", "_34001_", "_34002_", "_34003_",
  "_34004_", "_34005_", "_34006_", "_34007_", "_34008_", "_34009_",
  "_34010_", "_34011_", "_34012_", "_34039_", "_34040_", "_34041_",
  "_34042_", "_34043_", "_34044_", "_34045_", "_34046_", "_34047_",
  "_34048_", "_34049_", "_34051_", "_34052_", "_34053_", "_34054_",
  "_34055_", "_34056_", "_34057_", "_34058_", "_34059_", "_34060_",
  "_34061_", "_34062_", "_34063_", "_34064_", "_34065_", "_34066_",
  "_34067_", "_34068_", "_34070_", "_34071_", "_34072_", "_34073_",
  "_34074_", "_34075_", "_34076_", "_34077_", "_34078_", "_34079_",
  "_34080_", "_34081_", "_34082_", "_34083_", "_34084_", "_34085_",
  "_34086_", "_34087_", "_34088_", "_34089_", "_34090_", "_34091_",
  "_34092_", "_34093_", "_34094_", "_34095_", "_34096_", "_34097_",
  "_34098_", "_34099_", "_34100_", "_34101_", "_34102_", "_34103_",
  "_34104_", "_34105_", "_34106_", "_34107_", "_34108_", "_34109_",
  "_34110_", "_34111_", "_34112_", "_34113_", "_34114_", "_34115_",
  "_34116_", "_34117_", "_34118_", "_34119_", "_34120_", "_34121_",
  "_34122_", "_34123_", "_34124_", "_34125_", "_34126_", "_34127_",
  "_34128_", "_34129_", "_34130_", "_34131_", "_34132_", "_34133_",
  "_34134_", "_34135_", "_34136_", "_34137_", "_34138_", "_34139_",
  "_34140_", "_34141_", "_34142_", "_34143_", "_34144_", "_34145_",
  "_34146_", "_34147_", "_34148_", "_34149_", "_34150_", "_34151_",
  "_34152_", "_34153_", "_34154_", "_34155_", "_34156_", "_34157_",
  "_34158_", "_34159_", "_34160_", "_34161_", "_34162_", "_34163_",
  "_34164_", "_34165_", "_34166_", "_34167_", "_34168_", "_34169_",
  "_34170_", "_34171_", "_34172_", "_34173_", "_34174_", "_34175_",
  "_34176_", "_34177_", "_34178_", "_34179_", "_34180_", "_34181_",
  "_34182_", "_34183_", "_34184_", "_34185_", "_34186_", "_34187_",
  "_34188_", "_34189_", "_34190_", "_34191_", "_34192_", "_34193_",
  "_34194_", "_34195_", "_34196_", "_34197_", "_34198_", "_34199_",
  "_34200_", "_34201_", "_34202_", "_34203_", "_34204_", "_34205_",
  "_34206_", "_34207_", "_34208_", "_34209_", "_34210_", "_34211_",
  "_34212_", "_34213_", "_34214_", "_34215_", "_34216_", "_34217_",
  "_34218_", "_34219_", "_34220_", "_34221_", "_34222_", "_34223_",
  "_34224_", "_34225_", "_34226_", "_34227_", "_34228_", "_34229_",
  "_34230_", "_34231_", "_34232_", "_34233_", "_34234_", "_34235_",
  "_34236_", "_34237_", "_34238_", "_34239_", "_34240_", "_34241_",
  "_34242_", "_34243_", "_34244_", "_34245_", "_34246_", "_34247_",
  "_34248_", "_34249_", "_34250_", "_34251_", "_34252_", "_34253_",
  "_34254_", "_34255_", "_34256_", "_34257_", "_34258_", "_34259_",
  "_34260_", "_34261_", "_34262_", "_34263_", "_34264_", "_34265_",
  "_34266_", "_34267_", "_34268_", "_34269_", "_34270_", "_34271_",
  "_34272_", "_34273_", "_34274_", "_34275_", "_34276_", "_34277_",
  "_34278_", "_34279_", "_34280_", "_34281_", "_34282_", "_34283_",
  "_34284_", "_34285_", "_34286_", "_34287_", "_34288_", "_34289_",
  "_34290_", "_34291_", "_34292_", "_34293_", "_34294_", "_34295_",
  "_34296_", "_34297_", "_34298_", "_34299_", "_34300_", "_34301_",
  "_34302_", "_34303_", "_34304_", "_34305_", "_34306_", "_34307_",
  "_34308_", "_34309_", "_34310_", "_34311_", "_34312_", "_34313_",
  "_34314_", "_34315_", "_34316_", "_34317_", "_34318_", "_34319_",
  "_34320_", "_34321_", "_34322_", "_34323_", "_34324_", "_34325_",
  "_34326_", "_34327_", "_34328_", "_34329_", "_34330_", "_34331_",
  "_34332_", "_34333_", "_34334_", "_34335_", "_34336_", "_34337_",
  "_34338_", "_34339_", "_34340_", "_34341_", "_34342_", "_34343_",
  "_34344_", "_34345_", "_34346_", "_34347_", "_34348_", "_34349_",
  "_34350_", "_34351_", "_34352_", "_34353_", "_34354_", "_34355_",
  "_34356_", "_34357_", "_34358_", "_34359_", "_34360_", "_34361_",
  "_34362_", "_34363_", "_34364_", "_34365_", "_34366_", "_34367_",
  "_34368_", "_34369_", "_34370_", "_34371_", "_34372_", "_34373_",
  "_34374_", "_34375_", "_34376_", "_34377_", "_34378_", "_34379_",
  "_34380_", "_34382_", "_34383_", "_34384_", "_34385_", "_34386_",
  "_34387_", "_34388_", "_34390_", "_34391_", "_34392_", "_34393_",
  "_34394_", "_53321_", "_53322_", "_53323_", "_53324_", "_53325_",
  "_53326_", "_53327_", "_53328_", "_53329_", "_53330_", "_53331_",
  "_53332_", "_53333_", "_53334_", "_53335_", "_53336_", "_53337_",
  "rebuffer1003", "rebuffer1984", "rebuffer2133", "rebuffer2134", "rebuffer2142", "rebuffer2143",
  "rebuffer2145", "rebuffer2147", "rebuffer2149", "rebuffer2151", "rebuffer2152", "rebuffer2376",
  "rebuffer2420", "rebuffer2846", "rebuffer2847", "rebuffer3016", "rebuffer4476", "rebuffer4477",
  "rebuffer4498", "rebuffer4503", "rebuffer4506", "rebuffer4622", "rebuffer4632", "rebuffer991",
  "rebuffer992", "remap2698", "remap2745", "remap2756", "remap2783", "remap2784",
  "remap2793", "remap2794", "remap3153", "remap3223", "remap4516", "remap4517",
  "remap4518", "remap4568", "remap4569", "remap4570", "remap4598", "remap4599",
]
