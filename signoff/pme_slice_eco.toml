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
  "_33624_", "_33625_", "_33626_", "_33627_", "_33628_", "_33629_",
  "_33630_", "_33631_", "_33632_", "_33633_", "_33634_", "_33635_",
  "_33636_", "_33637_", "_33638_", "_33639_", "_33640_", "_33641_",
  "_33642_", "_33643_", "_33644_", "_33645_", "_33646_", "_33647_",
  "_33648_", "_33649_", "_33650_", "_33651_", "_33652_", "_33653_",
  "_33654_", "_33655_", "_33656_", "_33657_", "_33658_", "_33659_",
  "_33660_", "_33661_", "_33662_", "_33663_", "_33664_", "_33665_",
  "_33666_", "_33667_", "_33668_", "_33669_", "_33671_", "_33672_",
  "_33673_", "_33674_", "_33675_", "_33676_", "_33677_", "_33678_",
  "_33679_", "_33680_", "_33681_", "_33682_", "_33683_", "_33684_",
  "_33685_", "_33686_", "_33687_", "_33688_", "_33689_", "_33690_",
  "_33691_", "_33692_", "_33693_", "_33694_", "_33695_", "_33696_",
  "_33697_", "_33698_", "_33699_", "_33700_", "_33701_", "_33702_",
  "_33703_", "_33704_", "_33705_", "_33706_", "_33707_", "_33708_",
  "_33709_", "_33710_", "_33711_", "_33712_", "_33713_", "_33714_",
  "_33715_", "_33716_", "_33717_", "_33718_", "_33719_", "_33720_",
  "_33721_", "_33722_", "_33723_", "_33724_", "_33725_", "_33726_",
  "_33727_", "_33728_", "_33729_", "_33730_", "_33731_", "_33732_",
  "_33733_", "_33734_", "_33735_", "_33736_", "_33737_", "_33738_",
  "_33739_", "_33740_", "_33741_", "_33742_", "_33743_", "_33744_",
  "_33745_", "_33746_", "_33747_", "_33748_", "_33749_", "_33750_",
  "_33751_", "_33752_", "_33753_", "_33754_", "_33755_", "_33756_",
  "_33757_", "_33758_", "_33759_", "_33760_", "_33761_", "_33762_",
  "_33763_", "_33764_", "_33765_", "_33766_", "_33767_", "_33768_",
  "_33769_", "_33770_", "_33771_", "_33772_", "_33773_", "_33774_",
  "_33775_", "_33776_", "_33777_", "_33778_", "_33779_", "_33780_",
  "_33781_", "_33782_", "_33783_", "_33784_", "_33785_", "_33786_",
  "_33787_", "_33788_", "_33789_", "_33790_", "_33791_", "_33792_",
  "_33793_", "_33794_", "_33795_", "_33796_", "_33797_", "_33798_",
  "_33799_", "_33800_", "_33801_", "_33802_", "_33805_", "_33806_",
  "_33807_", "_33808_", "_33809_", "_33811_", "_33812_", "_33813_",
  "_33814_", "_33815_", "_33816_", "_33817_", "_33818_", "_33819_",
  "_33820_", "_33821_", "_33822_", "_33823_", "_33824_", "_33825_",
  "_33826_", "_33827_", "_33828_", "_33829_", "_33830_", "_33831_",
  "_33832_", "_33833_", "_33834_", "_33835_", "_33836_", "_33837_",
  "_33838_", "_33839_", "_33840_", "_33841_", "_33842_", "_33843_",
  "_33844_", "_33845_", "_33846_", "_33847_", "_33848_", "_33849_",
  "_33850_", "_33851_", "_33854_", "_33855_", "_33856_", "_33857_",
  "_33858_", "_33860_", "_33861_", "_33862_", "_33863_", "_33864_",
  "_33865_", "_33866_", "_33867_", "_33868_", "_33869_", "_33870_",
  "_33871_", "_33872_", "_33873_", "_33874_", "_33875_", "_33876_",
  "_33877_", "_33878_", "_33879_", "_33880_", "_33882_", "_33883_",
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
  "_34009_", "_34010_", "_34011_", "_34012_", "_34013_", "_34014_",
  "_34015_", "_34016_", "_34017_", "_34018_", "_34019_", "_34020_",
  "_34021_", "_34022_", "_34023_", "_34024_", "_34025_", "_34026_",
  "_34027_", "_34028_", "_34029_", "_34030_", "_34031_", "_34032_",
  "_34033_", "_34034_", "_34035_", "_34036_", "_34037_", "_34038_",
  "_34039_", "_34040_", "_34041_", "_34042_", "_34043_", "_34044_",
  "_34045_", "_34046_", "_34047_", "_34048_", "_34049_", "_34050_",
  "_34051_", "_34052_", "_34053_", "_34054_", "_34055_", "_34056_",
  "_34057_", "_34058_", "_34059_", "_34060_", "_34061_", "_34062_",
  "_34063_", "_34064_", "_34065_", "_34066_", "_34067_", "_34068_",
  "_34069_", "_34070_", "_34071_", "_34072_", "_34073_", "_34074_",
  "_34075_", "_34076_", "_34077_", "_34078_", "_34079_", "_34080_",
  "_34081_", "_34082_", "_34083_", "_34084_", "_34085_", "_34086_",
  "_34087_", "_34088_", "_34089_", "_34090_", "_34091_", "_34092_",
  "_34093_", "_34094_", "_34095_", "_34096_", "_34097_", "_34098_",
  "_34099_", "_34100_", "_34101_", "_34102_", "_34103_", "_34104_",
  "_34105_", "_34106_", "_34107_", "_34108_", "_34109_", "_34110_",
  "_34111_", "_34112_", "_34113_", "_34114_", "_34115_", "_34116_",
  "_34117_", "_34118_", "_34119_", "_34120_", "_34121_", "_34122_",
  "_34123_", "_34124_", "_34125_", "_34126_", "_34127_", "_34128_",
  "_34129_", "_34130_", "_34131_", "_34132_", "_34133_", "_34134_",
  "_34135_", "_34136_", "_34137_", "_34138_", "_34139_", "_34140_",
  "_34141_", "_34142_", "_34143_", "_34144_", "_34145_", "_34146_",
  "_34147_", "_34148_", "_34149_", "_34150_", "_34151_", "_34152_",
  "_34153_", "_34154_", "_34155_", "_34156_", "_34157_", "_34158_",
  "_34159_", "_34160_", "_34161_", "_34162_", "_34163_", "_34164_",
  "_34165_", "_34166_", "_34167_", "_34168_", "_34169_", "_34170_",
  "_34171_", "_34172_", "_34173_", "_34174_", "_34175_", "_34176_",
  "_34177_", "_34178_", "_34179_", "_34180_", "_34181_", "_34182_",
  "_34183_", "_34184_", "_34185_", "_34186_", "_34187_", "_34188_",
  "_34189_", "_34194_", "_34195_", "_34196_", "_34199_", "_34200_",
  "_34201_", "_34202_", "_34203_", "_34204_", "_34205_", "_34206_",
  "_34207_", "_34208_", "_34209_", "_34210_", "_34211_", "_34212_",
  "_34213_", "_34214_", "_34215_", "_34216_", "_34217_", "_34218_",
  "_34219_", "_34220_", "_34221_", "_34222_", "_34223_", "_34224_",
  "_34225_", "_34226_", "_34227_", "_34228_", "_34229_", "_34230_",
  "_34231_", "_34232_", "_34233_", "_34234_", "_34235_", "_34236_",
  "_34237_", "_34238_", "_34239_", "_34240_", "_34241_", "_34242_",
  "_34243_", "_34244_", "_34245_", "_34246_", "_34247_", "_34248_",
  "_34249_", "_34250_", "_34251_", "_34252_", "_34253_", "_34254_",
  "_34255_", "_34256_", "_34257_", "_34258_", "_34259_", "_34260_",
  "_34261_", "_34262_", "_34263_", "_34264_", "_34265_", "_34266_",
  "_34267_", "_34268_", "_34269_", "_34270_", "_34271_", "_34272_",
  "_34273_", "_34274_", "_34275_", "_34276_", "_34277_", "_34278_",
  "_34279_", "_34280_", "_34281_", "_34282_", "_34283_", "_34284_",
  "_34285_", "_34286_", "_34287_", "_34288_", "_34289_", "_34290_",
  "_34291_", "_34292_", "_34293_", "_34294_", "_34295_", "_34296_",
  "_34297_", "_34298_", "_34299_", "_34300_", "_34301_", "_34302_",
  "_34303_", "_34304_", "_34305_", "_34306_", "_34307_", "_34308_",
  "_34309_", "_34310_", "_34311_", "_34312_", "_34313_", "_34314_",
  "_34315_", "_34316_", "_34317_", "_34318_", "_34319_", "_34320_",
  "_34321_", "_34322_", "_34323_", "_34324_", "_34325_", "_34326_",
  "_34327_", "_34328_", "_34329_", "_34330_", "_34331_", "_34332_",
  "_34333_", "_34334_", "_34335_", "_34336_", "_34337_", "_34338_",
  "_34339_", "_34340_", "_34341_", "_34342_", "_34343_", "_34344_",
  "_34345_", "_34346_", "_34347_", "_34348_", "_34349_", "_34350_",
  "_34351_", "_34352_", "_34353_", "_34354_", "_34355_", "_34356_",
  "_34357_", "_34358_", "_34359_", "_34360_", "_34361_", "_34362_",
  "_34363_", "_34364_", "_34365_", "_34366_", "_34367_", "_34377_",
  "_34378_", "_34379_", "_34380_", "_34381_", "_34382_", "_34383_",
  "_34410_", "_34412_", "_34413_", "_34414_", "_34415_", "_34416_",
  "_34417_", "_34418_", "_34419_", "_34420_", "_34424_", "_34426_",
  "_34427_", "_34428_", "_34429_", "_34430_", "_34431_", "_34432_",
  "_34433_", "_34434_", "_34435_", "_34436_", "_34437_", "_34438_",
  "_34439_", "_34440_", "_34441_", "_34442_", "_34443_", "_34444_",
  "_34445_", "_34446_", "_34447_", "_34448_", "_34449_", "_34450_",
  "_34451_", "_34452_", "_34453_", "_34454_", "_34455_", "_34456_",
  "_34457_", "_34458_", "_34459_", "_34460_", "_34461_", "_34462_",
  "_34463_", "_34464_", "_34465_", "_34466_", "_34467_", "_34468_",
  "_34469_", "_34470_", "_34471_", "_34472_", "_34473_", "_34474_",
  "_34475_", "_34476_", "_34477_", "_34478_", "_34479_", "_34480_",
  "_34481_", "_34482_", "_34483_", "_34484_", "_34485_", "_34486_",
  "_34487_", "_34488_", "_34489_", "_34490_", "_34491_", "_34492_",
  "_34493_", "_34494_", "_34495_", "_34496_", "_34497_", "_34498_",
  "_34499_", "_34500_", "_34501_", "_34502_", "_34503_", "_34504_",
  "_34505_", "_34506_", "_34507_", "_34508_", "_34509_", "_34510_",
  "_34511_", "_34512_", "_34513_", "_34514_", "_34515_", "_34516_",
  "_34517_", "_34518_", "_34519_", "_34520_", "_34521_", "_34522_",
  "_34523_", "_34524_", "_34525_", "_34526_", "_34527_", "_34528_",
  "_34529_", "_34530_", "_34531_", "_34532_", "_34533_", "_34534_",
  "_34535_", "_34536_", "_34537_", "_34538_", "_34539_", "_34540_",
  "_34541_", "_34542_", "_34543_", "_34544_", "_34545_", "_34546_",
  "_34547_", "_34548_", "_34549_", "_34550_", "_34551_", "_34552_",
  "_34553_", "_34554_", "_34555_", "_34556_", "_34557_", "_34558_",
  "_34559_", "_34560_", "_34561_", "_34562_", "_34563_", "_34564_",
  "_34565_", "_34566_", "_34567_", "_34568_", "_34569_", "_34570_",
  "_34571_", "_34572_", "_34573_", "_34574_", "_34575_", "_34576_",
  "_34577_", "_34578_", "_34579_", "_34580_", "_34581_", "_34582_",
  "_34583_", "_34584_", "_34585_", "_34586_", "_34587_", "_34588_",
  "_34589_", "_34590_", "_34591_", "_34592_", "_34594_", "_34596_",
  "_34597_", "_34598_", "_34599_", "_34600_", "_34601_", "_34602_",
  "_34603_", "_34604_", "_34605_", "_34606_", "_34607_", "_34608_",
  "_34609_", "_34610_", "_34611_", "_34612_", "_34613_", "_34614_",
  "_34615_", "_34616_", "_34617_", "_34618_", "_34619_", "_34620_",
  "_34621_", "_34622_", "_34623_", "_34624_", "_34625_", "_34626_",
  "_34627_", "_34628_", "_34629_", "_34630_", "_34631_", "_34632_",
  "_34633_", "_34634_", "_34635_", "_34636_", "_34637_", "_34638_",
  "_34639_", "_34640_", "_34641_", "_34642_", "_34643_", "_34644_",
  "_34645_", "_34646_", "_34647_", "_34648_", "_34649_", "_34650_",
  "_34651_", "_34652_", "_34653_", "_34654_", "_34655_", "_34656_",
  "_34657_", "_34658_", "_34659_", "_34660_", "_34661_", "_34662_",
  "_34663_", "_34664_", "_34665_", "_34666_", "_34667_", "_34668_",
  "_34669_", "_34670_", "_34671_", "_34672_", "_34673_", "_34674_",
  "_34675_", "_34676_", "_34677_", "_34678_", "_34679_", "_34680_",
  "_34681_", "_34682_", "_34683_", "_34684_", "_34685_", "_34686_",
  "_34687_", "_34688_", "_34689_", "_34690_", "_34691_", "_34692_",
  "_34693_", "_34694_", "_34695_", "_34696_", "_34697_", "_34698_",
  "_34699_", "_34700_", "_34701_", "_34702_", "_34703_", "_34704_",
  "_34705_", "_34706_", "_34707_", "_34708_", "_34709_", "_34710_",
  "_34711_", "_34712_", "_34713_", "_34714_", "_34715_", "_34716_",
  "_34717_", "_34718_", "_34719_", "_34720_", "_34721_", "_34722_",
  "_34723_", "_34724_", "_34725_", "_34726_", "_34727_", "_34728_",
  "_34729_", "_34730_", "_34731_", "_34732_", "_34733_", "_34734_",
  "_34735_", "_34736_", "_34737_", "_34738_", "_34739_", "_34740_",
  "_34741_", "_34742_", "_34743_", "_34745_", "_34746_", "_34747_",
  "_34748_", "_34749_", "_34750_", "_34751_", "_34752_", "_34753_",
  "_34754_", "_34755_", "_34756_", "_34757_", "_34758_", "_34759_",
  "_34760_", "_34761_", "_34762_", "_34763_", "_34764_", "_34765_",
  "_34766_", "_34767_", "_34781_", "_34782_", "_34783_", "_34784_",
  "_34785_", "_34786_", "_34787_", "_34788_", "_34789_", "_34790_",
  "_34791_", "_34792_", "_34793_", "_34794_", "_34795_", "_34796_",
  "_34797_", "_34798_", "_34799_", "_34800_", "_34801_", "_34802_",
  "_34803_", "_34804_", "_34805_", "_34806_", "_34807_", "_34808_",
  "_34809_", "_34811_", "_34812_", "_34813_", "_34814_", "_34815_",
  "_34816_", "_34817_", "_34818_", "_34819_", "_34820_", "_34821_",
  "_34822_", "_34823_", "_34824_", "_34825_", "_34827_", "_34828_",
  "_34829_", "_34830_", "_34831_", "_34832_", "_34833_", "_34834_",
  "_34835_", "_34836_", "_34837_", "_34838_", "_34839_", "_34840_",
  "_34841_", "_34842_", "_34843_", "_34844_", "_34845_", "_34846_",
  "_34847_", "_34848_", "_34849_", "_34850_", "_34852_", "_34853_",
  "_34854_", "_34855_", "_34856_", "_34857_", "_34858_", "_34859_",
  "_34860_", "_34861_", "_34862_", "_34863_", "_34864_", "_34865_",
  "_34866_", "_34867_", "_34868_", "_34869_", "_34870_", "_34871_",
  "_34872_", "_34873_", "_34874_", "_34875_", "_34876_", "_34877_",
  "_34878_", "_34879_", "_34880_", "_34881_", "_34882_", "_34883_",
  "_34885_", "_34886_", "_34887_", "_34888_", "_34889_", "_34890_",
  "_34891_", "_34892_", "_34893_", "_34894_", "_34895_", "_34896_",
  "_34897_", "_34898_", "_34899_", "_34900_", "_34901_", "_34902_",
  "_34903_", "_34904_", "_34905_", "_34906_", "_34907_", "_34908_",
  "_34909_", "_34910_", "_34911_", "_34912_", "_34913_", "_34914_",
  "_34915_", "_34916_", "_34917_", "_34918_", "_34919_", "_34920_",
  "_34921_", "_34922_", "_34923_", "_34924_", "_34925_", "_34926_",
  "_34927_", "_34928_", "_34929_", "_34930_", "_34931_", "_34932_",
  "_34933_", "_34934_", "_34935_", "_34936_", "_34937_", "_34938_",
  "_34939_", "_34940_", "_34941_", "_34942_", "_34943_", "_34944_",
  "_34945_", "_34946_", "_34947_", "_34948_", "_34949_", "_34950_",
  "_34951_", "_34952_", "_34953_", "_34954_", "_34955_", "_34956_",
  "_34957_", "_34958_", "_34959_", "_34961_", "_34962_", "_34963_",
  "_34964_", "_34965_", "_34966_", "_34967_", "_34968_", "_34969_",
  "_34970_", "_34971_", "_34972_", "_34974_", "_34975_", "_34976_",
  "_34977_", "_34978_", "_34979_", "_34980_", "_34981_", "_34982_",
  "_34983_", "_34984_", "_34985_", "_34986_", "_34987_", "_34988_",
  "_34989_", "_34990_", "_34992_", "_34993_", "_34994_", "_34995_",
  "_34996_", "_34997_", "_34998_", "_34999_", "_35000_", "_35001_",
  "_35002_", "_35003_", "_35005_", "_35006_", "_35008_", "_35009_",
  "_35011_", "_35012_", "_35013_", "_35015_", "_35016_", "_35017_",
  "_35018_", "_35019_", "_35020_", "_35021_", "_35022_", "_35023_",
  "_35024_", "_35025_", "_35026_", "_35027_", "_35028_", "_35029_",
  "_35030_", "_35031_", "_35032_", "_35033_", "_35034_", "_35035_",
  "_35036_", "_35037_", "_35038_", "_35039_", "_35040_", "_35041_",
  "_35042_", "_35043_", "_35044_", "_35045_", "_35046_", "_35047_",
  "_35048_", "_35049_", "_35050_", "_35051_", "_35052_", "_35053_",
  "_35054_", "_35055_", "_35056_", "_35057_", "_35058_", "_35059_",
  "_35060_", "_35061_", "_35062_", "_35063_", "_35064_", "_35065_",
  "_35066_", "_35068_", "_35069_", "_35070_", "_35071_", "_35072_",
  "_35073_", "_35074_", "_35075_", "_35076_", "_35077_", "_35078_",
  "_35079_", "_35080_", "_35081_", "_35082_", "_35083_", "_35084_",
  "_35085_", "_35086_", "_35087_", "_35088_", "_35089_", "_35090_",
  "_35091_", "_35092_", "_35093_", "_35094_", "_35095_", "_35096_",
  "_35097_", "_35098_", "_35099_", "_35100_", "_35101_", "_35102_",
  "_35103_", "_35104_", "_35105_", "_35106_", "_35107_", "_35108_",
  "_35109_", "_35110_", "_35111_", "_35112_", "_35113_", "_35114_",
  "_35115_", "_35116_", "_35117_", "_35118_", "_35119_", "_35120_",
  "_35121_", "_35122_", "_35123_", "_35124_", "_35125_", "_35126_",
  "_35127_", "_35128_", "_35129_", "_35130_", "_35131_", "_35132_",
  "_35133_", "_35134_", "_53592_", "_53593_", "_53594_", "_53595_",
  "_53596_", "_53597_", "_53598_", "_53599_", "_53600_", "_53601_",
  "_53602_", "_53603_", "_53604_", "_53605_", "_53606_", "_53607_",
  "_53622_", "rebuffer1028", "rebuffer1029", "rebuffer1031", "rebuffer1039", "rebuffer1047",
  "rebuffer1053", "rebuffer1059", "rebuffer1069", "rebuffer1072", "rebuffer1074", "rebuffer1077",
  "rebuffer1078", "rebuffer1081", "rebuffer1082", "rebuffer1083", "rebuffer1085", "rebuffer1950",
  "rebuffer2361", "rebuffer2362", "rebuffer2363", "rebuffer2364", "rebuffer2366", "rebuffer2604",
  "rebuffer2866", "rebuffer2867", "rebuffer3118", "rebuffer5165", "rebuffer5202", "rebuffer5281",
  "rebuffer5283", "rebuffer5284", "remap5286", "remap5294", "remap5295", "remap5310",
  "remap5311", "remap5312", "remap5313", "remap5314", "remap5315", "remap5316",
  "remap5317", "remap5318", "remap5319", "remap5320", "remap5321", "remap5322",
  "remap5328", "remap5345", "remap5346", "remap5347",
]
