# written by scripts/eco_frozen.py from the ECO patch stage's cell list; regenerate with
# make eco-frozen-list. The start cells that the patch removed as dead gates (no load left once the
# patched cones were in), with the antenna diodes that stood on their outputs.
[frozen]
except = [
    "_26054_",
    "_26058_",
    "_26062_",
    "_26064_",
    "_26066_",
    "_26067_",
    "_26068_",
    "_26073_",
    "_26074_",
    "_26104_",
    "_26161_",
    "_26186_",
    "_26187_",
    "_29635_",
    "_29636_",
    "_29637_",
    "_29641_",
    "_29642_",
    "_29647_",
    "_29648_",
    "_29649_",
    "_29651_",
    "_29662_",
    "_29663_",
    "_29664_",
    "_29665_",
    "_29666_",
    "_29667_",
    "_29668_",
    "_29673_",
    "_29674_",
    "_29681_",
    "_29682_",
    "_29683_",
    "_29684_",
    "_29685_",
    "_29686_",
    "_29689_",
    "_29690_",
    "_29691_",
    "_29692_",
    "_29693_",
    "_29694_",
    "_29695_",
    "_29696_",
    "_29697_",
    "_29698_",
    "_29699_",
    "_29700_",
    "_29701_",
    "_29702_",
    "_29705_",
    "_29706_",
    "_29707_",
    "_29708_",
    "_29709_",
    "_29712_",
    "_29713_",
    "_29714_",
    "_29717_",
    "_29718_",
    "_29720_",
    "_29721_",
    "_29722_",
    "_29726_",
    "_29727_",
    "_29728_",
    "_29729_",
    "_29730_",
    "_29734_",
    "_29735_",
    "_29736_",
    "_29737_",
    "_29738_",
    "_29742_",
    "_29744_",
    "_29745_",
    "_29746_",
    "_29747_",
    "_29750_",
    "_29751_",
    "_29752_",
    "_29753_",
    "_29756_",
    "_29757_",
    "_29758_",
    "_29759_",
    "_29762_",
    "_29763_",
    "_29764_",
    "_29765_",
    "_29766_",
    "_29769_",
    "_29770_",
    "_29771_",
    "_29772_",
    "_29775_",
    "_29778_",
    "_29779_",
    "_29780_",
    "_29781_",
    "_29782_",
    "_29783_",
    "_29784_",
    "_29785_",
    "_29787_",
    "_29788_",
    "_29789_",
    "_29790_",
    "_29791_",
    "_29792_",
    "_29793_",
    "_29794_",
    "_29795_",
    "_29796_",
    "_29797_",
    "_29798_",
    "_29799_",
    "_29800_",
    "_29801_",
    "_29802_",
    "_29803_",
    "_29805_",
    "_29806_",
    "_29807_",
    "_29808_",
    "_29809_",
    "_29812_",
    "_29813_",
    "_29814_",
    "_29815_",
    "_29816_",
    "_29817_",
    "_29818_",
    "_29819_",
    "_29820_",
    "_29821_",
    "_29822_",
    "_29823_",
    "_29824_",
    "_29825_",
    "_29826_",
    "_29827_",
    "_29828_",
    "_29829_",
    "_29830_",
    "_29831_",
    "_29832_",
    "_29833_",
    "_32107_",
    "_32556_",
    "_33900_",
    "_33901_",
    "_33902_",
    "_33903_",
    "_33913_",
    "_33914_",
    "_33915_",
    "_33916_",
    "_33917_",
    "_33918_",
    "_33919_",
    "_33920_",
    "_33921_",
    "_33922_",
    "_33923_",
    "_33924_",
    "_33925_",
    "_33926_",
    "_33927_",
    "_33928_",
    "_33929_",
    "_33930_",
    "_33931_",
    "_33932_",
    "_33933_",
    "_33934_",
    "_33935_",
    "_33936_",
    "_33937_",
    "_33938_",
    "_34054_",
    "_34055_",
    "_34056_",
    "_34057_",
    "_34058_",
    "_34059_",
    "_34060_",
    "_34061_",
    "_35605_",
    "_35608_",
    "_35610_",
    "_35612_",
    "_35648_",
    "_35649_",
    "_35650_",
    "_35651_",
    "max_length148",
    "rebuffer1024",
    "rebuffer1041",
    "rebuffer1048",
    "rebuffer1068",
    "rebuffer1103",
    "rebuffer1289",
    "rebuffer1295",
    "rebuffer2226",
    "rebuffer2228",
    "rebuffer2229",
    "rebuffer2230",
    "rebuffer2231",
    "rebuffer2232",
    "rebuffer2233",
    "rebuffer2234",
    "rebuffer2235",
    "rebuffer2236",
    "rebuffer2237",
    "rebuffer2238",
    "rebuffer2239",
    "rebuffer2240",
    "rebuffer2241",
    "rebuffer2242",
    "rebuffer2243",
    "rebuffer2244",
    "rebuffer2245",
    "rebuffer2246",
    "rebuffer2247",
    "rebuffer2248",
    "rebuffer2255",
    "rebuffer2346",
    "rebuffer2350",
    "rebuffer2351",
    "rebuffer2538",
    "rebuffer2567",
    "rebuffer3037",
    "rebuffer3678",
    "rebuffer4229",
    "rebuffer4230",
    "rebuffer5017",
    "rebuffer593",
    "rebuffer602",
    "rebuffer631",
    "rebuffer6870",
    "rebuffer827",
    "rebuffer874",
    "rebuffer895",
    "remap5418",
]
reason = "dead gates of the patched cones, removed with their diodes; new cells, the clock tree's new buffers and the new sinks among them, are no change to the start cells"
