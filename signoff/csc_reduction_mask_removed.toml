# Exceptions of the strip mask ECO's frozen check
# Written by make mask-removed-list from its own patterns and the ECO stage's record of removed cells
[frozen]
except = [
  "FILLER_*",
  "u_registers.strip_mask*",
  "u_layer*.u_region.u_accumulator.layer_mask*",
  "u_registers.data*20*$_DFFE_PP_",
  "u_ring.request_data*20*$_DFFE_PP_",
  "u_registers.data*21*$_DFFE_PP_",
  "u_ring.request_data*21*$_DFFE_PP_",
  "u_registers.data*22*$_DFFE_PP_",
  "u_ring.request_data*22*$_DFFE_PP_",
  "u_registers.data*23*$_DFFE_PP_",
  "u_ring.request_data*23*$_DFFE_PP_",
  "ANTENNA_1161",
  "ANTENNA_1162",
  "ANTENNA_1163",
  "ANTENNA_1164",
  "ANTENNA_1165",
  "ANTENNA_1166",
  "ANTENNA_1167",
  "ANTENNA_1168",
  "ANTENNA_1169",
  "ANTENNA_1170",
  "ANTENNA_1171",
  "ANTENNA_1172",
  "ANTENNA_1173",
  "ANTENNA_1174",
  "ANTENNA_1175",
  "ANTENNA_1176",
  "ANTENNA_1177",
  "ANTENNA_1178",
  "ANTENNA_1179",
  "ANTENNA_1180",
  "ANTENNA_1181",
  "ANTENNA_1182",
  "ANTENNA_1183",
  "ANTENNA_1184",
  "ANTENNA_1185",
  "ANTENNA_1186",
  "ANTENNA_1187",
  "ANTENNA_1188",
  "ANTENNA_1189",
  "ANTENNA_1190",
  "ANTENNA_1191",
  "ANTENNA_1192",
  "ANTENNA_1193",
  "ANTENNA_1194",
  "ANTENNA_1195",
  "ANTENNA_1199",
  "ANTENNA_1200",
  "ANTENNA_1201",
  "ANTENNA_1202",
  "ANTENNA_1203",
  "ANTENNA_1204",
  "ANTENNA_1205",
  "ANTENNA_1206",
  "ANTENNA_1207",
  "ANTENNA_1208",
  "ANTENNA_1209",
  "ANTENNA_200",
  "ANTENNA_201",
  "ANTENNA_202",
  "ANTENNA_2089",
  "ANTENNA_2090",
  "ANTENNA_2101",
  "ANTENNA_2102",
  "ANTENNA_2103",
  "ANTENNA_2104",
  "ANTENNA_2105",
  "ANTENNA_2106",
  "ANTENNA_2107",
  "ANTENNA_2108",
  "ANTENNA_2109",
  "ANTENNA_2110",
  "ANTENNA_2111",
  "ANTENNA_2112",
  "ANTENNA_2113",
  "ANTENNA_2114",
  "ANTENNA_2115",
  "ANTENNA_2116",
  "ANTENNA_2117",
  "ANTENNA_2118",
  "ANTENNA_2119",
  "ANTENNA_2120",
  "ANTENNA_2121",
  "ANTENNA_2122",
  "ANTENNA_2123",
  "ANTENNA_2124",
  "ANTENNA_2125",
  "ANTENNA_2126",
  "ANTENNA_2127",
  "ANTENNA_2128",
  "ANTENNA_2129",
  "ANTENNA_2130",
  "ANTENNA_2131",
  "ANTENNA_2132",
  "ANTENNA_2133",
  "ANTENNA_2134",
  "ANTENNA_2135",
  "ANTENNA_2136",
  "ANTENNA_2137",
  "ANTENNA_2138",
  "ANTENNA_2139",
  "ANTENNA_2140",
  "ANTENNA_2141",
  "ANTENNA_2142",
  "ANTENNA_2143",
  "ANTENNA_2144",
  "ANTENNA_2145",
  "ANTENNA_2146",
  "ANTENNA_2147",
  "ANTENNA_2148",
  "ANTENNA_2149",
  "ANTENNA_2150",
  "ANTENNA_2151",
  "ANTENNA_2152",
  "ANTENNA_2153",
  "ANTENNA_2154",
  "ANTENNA_2155",
  "ANTENNA_2156",
  "ANTENNA_2157",
  "ANTENNA_2158",
  "ANTENNA_2159",
  "ANTENNA_2160",
  "ANTENNA_2161",
  "ANTENNA_2162",
  "ANTENNA_2163",
  "ANTENNA_2164",
  "ANTENNA_2165",
  "ANTENNA_2166",
  "ANTENNA_2167",
  "ANTENNA_2168",
  "ANTENNA_2169",
  "ANTENNA_2170",
  "ANTENNA_2171",
  "ANTENNA_2172",
  "ANTENNA_2173",
  "ANTENNA_2174",
  "ANTENNA_2175",
  "ANTENNA_2176",
  "ANTENNA_2177",
  "ANTENNA_2178",
  "ANTENNA_2179",
  "ANTENNA_2180",
  "ANTENNA_2181",
  "ANTENNA_2182",
  "ANTENNA_2183",
  "ANTENNA_2184",
  "ANTENNA_2185",
  "ANTENNA_2235",
  "ANTENNA_2238",
  "ANTENNA_2239",
  "ANTENNA_2240",
  "ANTENNA_2241",
  "ANTENNA_2242",
  "ANTENNA_2243",
  "ANTENNA_2244",
  "ANTENNA_2245",
  "ANTENNA_2246",
  "ANTENNA_2247",
  "ANTENNA_2248",
  "ANTENNA_2451",
  "ANTENNA_2453",
  "ANTENNA_2458",
  "ANTENNA_2459",
  "ANTENNA_2460",
  "ANTENNA_2461",
  "ANTENNA_2462",
  "ANTENNA_2463",
  "ANTENNA_2464",
  "ANTENNA_2465",
  "ANTENNA_2466",
  "ANTENNA_2477",
  "ANTENNA_2524",
  "ANTENNA_2710",
  "ANTENNA_2711",
  "ANTENNA_2712",
  "ANTENNA_2713",
  "ANTENNA_2714",
  "ANTENNA_2715",
  "ANTENNA_3221",
  "ANTENNA_3222",
  "ANTENNA_3223",
  "ANTENNA_3224",
  "ANTENNA_3384",
  "ANTENNA_3385",
  "ANTENNA_3386",
  "ANTENNA_3387",
  "ANTENNA_3388",
  "ANTENNA_3389",
  "ANTENNA_3803",
  "ANTENNA_3804",
  "ANTENNA_3805",
  "ANTENNA_3806",
  "ANTENNA_3807",
  "ANTENNA_3808",
  "ANTENNA_3809",
  "ANTENNA_3810",
  "ANTENNA_3811",
  "ANTENNA_3812",
  "ANTENNA_3813",
  "ANTENNA_3814",
  "ANTENNA_3815",
  "ANTENNA_3816",
  "ANTENNA_3817",
  "ANTENNA_3818",
  "ANTENNA_3819",
  "ANTENNA_3820",
  "ANTENNA_3821",
  "ANTENNA_3822",
  "ANTENNA_3823",
  "ANTENNA_3824",
  "ANTENNA_3825",
  "ANTENNA_3826",
  "ANTENNA_3827",
  "ANTENNA_3828",
  "ANTENNA_3829",
  "ANTENNA_3830",
  "ANTENNA_4049",
  "ANTENNA_4050",
  "ANTENNA_4051",
  "ANTENNA_4052",
  "ANTENNA_4053",
  "ANTENNA_4054",
  "ANTENNA_4436",
  "ANTENNA_4437",
  "ANTENNA_4438",
  "ANTENNA_4439",
  "ANTENNA_4440",
  "ANTENNA_4441",
  "ANTENNA_4520",
  "ANTENNA_4521",
  "ANTENNA_4522",
  "ANTENNA_4523",
  "ANTENNA_4524",
  "ANTENNA_4525",
  "ANTENNA_4526",
  "ANTENNA_4574",
  "ANTENNA_458",
  "ANTENNA_459",
  "ANTENNA_460",
  "ANTENNA_461",
  "ANTENNA_462",
  "ANTENNA_463",
  "ANTENNA_464",
  "ANTENNA_465",
  "ANTENNA_466",
  "ANTENNA_467",
  "ANTENNA_468",
  "ANTENNA_469",
  "ANTENNA_487",
  "ANTENNA_491",
  "ANTENNA_492",
  "ANTENNA_493",
  "ANTENNA_494",
  "ANTENNA_495",
  "ANTENNA_496",
  "ANTENNA_497",
  "ANTENNA_4976",
  "ANTENNA_498",
  "ANTENNA_499",
  "ANTENNA_500",
  "ANTENNA_946",
  "place11557",
  "place11563",
  "place11999",
  "place12000",
  "place12001",
  "place12002",
  "place12003",
  "place12004",
  "place12005",
  "place12006",
  "place12009",
  "place12010",
  "place12011",
  "place12012",
  "place12013",
  "place12014",
  "place12015",
  "place12016",
  "place12017",
  "place12018",
  "place12019",
  "place12023",
  "place12024",
  "place12025",
  "place12026",
  "place12027",
  "place12028",
  "place12029",
  "place12030",
  "place12031",
  "place12032",
  "place12033",
  "place12034",
  "place12039",
  "place12040",
  "place12041",
  "place12042",
  "place12043",
  "place12044",
  "place12045",
  "place12046",
  "place12047",
  "place12048",
  "place12049",
  "place12050",
  "place12051",
  "place12052",
  "place12053",
  "place12054",
  "place12055",
  "place12056",
  "place12059",
  "place12060",
  "place12061",
  "place12062",
  "place12063",
  "place12066",
  "place12067",
  "place12068",
  "place12069",
  "place12070",
  "place12071",
  "place12072",
  "place7706",
  "place7820",
  "place8018",
  "place8019",
  "place8020",
  "place8148",
  "place8149",
  "place8623",
  "place8624",
  "place8625",
  "place8626",
  "place8627",
  "place8628",
  "place8629",
  "place8630",
  "place8631",
  "place8632",
  "place8633",
  "place8634",
  "place8635",
  "place8637",
  "place8638",
  "place8870",
  "place9295",
  "place9296",
  "place9297",
  "place9300",
  "place9304",
  "place9305",
  "place9307",
  "u_layer*0*.u_region.u_accumulator.g785",
  "u_layer*0*.u_region.u_accumulator.g786",
  "u_layer*0*.u_region.u_accumulator.g857",
  "u_layer*0*.u_region.u_accumulator.g858",
  "u_layer*0*.u_region.u_accumulator.g907",
  "u_layer*0*.u_region.u_accumulator.g908",
  "u_layer*1*.u_region.u_accumulator.g769",
  "u_layer*1*.u_region.u_accumulator.g770",
  "u_layer*1*.u_region.u_accumulator.g896",
  "u_layer*1*.u_region.u_accumulator.g897",
  "u_layer*1*.u_region.u_accumulator.g898",
  "u_layer*2*.u_region.u_accumulator.g769",
  "u_layer*2*.u_region.u_accumulator.g770",
  "u_layer*2*.u_region.u_accumulator.g896",
  "u_layer*2*.u_region.u_accumulator.g897",
  "u_layer*2*.u_region.u_accumulator.g898",
  "u_layer*3*.u_region.u_accumulator.g769",
  "u_layer*3*.u_region.u_accumulator.g770",
  "u_layer*3*.u_region.u_accumulator.g896",
  "u_layer*3*.u_region.u_accumulator.g897",
  "u_layer*3*.u_region.u_accumulator.g898",
  "u_layer*4*.u_region.u_accumulator.g769",
  "u_layer*4*.u_region.u_accumulator.g770",
  "u_layer*4*.u_region.u_accumulator.g896",
  "u_layer*4*.u_region.u_accumulator.g897",
  "u_layer*4*.u_region.u_accumulator.g898",
  "u_layer*5*.u_region.u_accumulator.g769",
  "u_layer*5*.u_region.u_accumulator.g770",
  "u_layer*5*.u_region.u_accumulator.g896",
  "u_layer*5*.u_region.u_accumulator.g897",
  "u_layer*5*.u_region.u_accumulator.g898",
  "u_registers.g100",
  "u_registers.g101",
  "u_registers.g102",
  "u_registers.g104",
  "u_registers.g105",
  "u_registers.g106",
  "u_registers.g107",
  "u_registers.g108",
  "u_registers.g113",
  "u_registers.g114",
  "u_registers.g115",
  "u_registers.g116",
  "u_registers.g117",
  "u_registers.g118",
  "u_registers.g119",
  "u_registers.g120",
  "u_registers.g121",
  "u_registers.g122",
  "u_registers.g123",
  "u_registers.g124",
  "u_registers.g125",
  "u_registers.g126",
  "u_registers.g127",
  "u_registers.g129",
  "u_registers.g134",
  "u_registers.g143",
  "u_registers.g144",
  "u_registers.g146",
  "u_registers.g148",
  "u_registers.g150",
  "u_registers.g151",
  "u_registers.g152",
  "u_registers.g153",
  "u_registers.g154",
  "u_registers.g155",
  "u_registers.g156",
  "u_registers.g157",
  "u_registers.g158",
  "u_registers.g159",
  "u_registers.g161",
  "u_registers.g162",
  "u_registers.g163",
  "u_registers.g164",
  "u_registers.g165",
  "u_registers.g166",
  "u_registers.g167",
  "u_registers.g168",
  "u_registers.g169",
  "u_registers.g171",
  "u_registers.g172",
  "u_registers.g173",
  "u_registers.g174",
  "u_registers.g175",
  "u_registers.g176",
  "u_registers.g177",
  "u_registers.g178",
  "u_registers.g179",
  "u_registers.g180",
  "u_registers.g181",
  "u_registers.g183",
  "u_registers.g184",
  "u_registers.g186",
  "u_registers.g187",
  "u_registers.g188",
  "u_registers.g189",
  "u_registers.g190",
  "u_registers.g191",
  "u_registers.g192",
  "u_registers.g193",
  "u_registers.g195",
  "u_registers.g196",
  "u_registers.g197",
  "u_registers.g198",
  "u_registers.g199",
  "u_registers.g200",
  "u_registers.g201",
  "u_registers.g202",
  "u_registers.g203",
  "u_registers.g204",
  "u_registers.g205",
  "u_registers.g206",
  "u_registers.g207",
  "u_registers.g208",
  "u_registers.g209",
  "u_registers.g210",
  "u_registers.g211",
  "u_registers.g212",
  "u_registers.g213",
  "u_registers.g214",
  "u_registers.g215",
  "u_registers.g216",
  "u_registers.g217",
  "u_registers.g219",
  "u_registers.g220",
  "u_registers.g221",
  "u_registers.g222",
  "u_registers.g223",
  "u_registers.g224",
  "u_registers.g225",
  "u_registers.g226",
  "u_registers.g227",
  "u_registers.g228",
  "u_registers.g229",
  "u_registers.g230",
  "u_registers.g231",
  "u_registers.g232",
  "u_registers.g233",
  "u_registers.g234",
  "u_registers.g235",
  "u_registers.g236",
  "u_registers.g237",
  "u_registers.g238",
  "u_registers.g239",
  "u_registers.g240",
  "u_registers.g241",
  "u_registers.g242",
  "u_registers.g243",
  "u_registers.g244",
  "u_registers.g245",
  "u_registers.g246",
  "u_registers.g247",
  "u_registers.g248",
  "u_registers.g249",
  "u_registers.g250",
  "u_registers.g251",
  "u_registers.g252",
  "u_registers.g253",
  "u_registers.g254",
  "u_registers.g255",
  "u_registers.g256",
  "u_registers.g257",
  "u_registers.g258",
  "u_registers.g259",
  "u_registers.g260",
  "u_registers.g261",
  "u_registers.g262",
  "u_registers.g263",
  "u_registers.g264",
  "u_registers.g265",
  "u_registers.g266",
  "u_registers.g267",
  "u_registers.g268",
  "u_registers.g269",
  "u_registers.g270",
  "u_registers.g271",
  "u_registers.g272",
  "u_registers.g273",
  "u_registers.g274",
  "u_registers.g275",
  "u_registers.g276",
  "u_registers.g277",
  "u_registers.g278",
  "u_registers.g279",
  "u_registers.g282",
  "u_registers.g283",
  "u_registers.g284",
  "u_registers.g285",
  "u_registers.g286",
  "u_registers.g287",
  "u_registers.g288",
  "u_registers.g289",
  "u_registers.g290",
  "u_registers.g291",
  "u_registers.g292",
  "u_registers.g293",
  "u_registers.g295",
  "u_registers.g296",
  "u_registers.g297",
  "u_registers.g298",
  "u_registers.g299",
  "u_registers.g301",
  "u_registers.g302",
  "u_registers.g303",
  "u_registers.g304",
  "u_registers.g305",
  "u_registers.g306",
  "u_registers.g307",
  "u_registers.g308",
  "u_registers.g309",
  "u_registers.g310",
  "u_registers.g311",
  "u_registers.g312",
  "u_registers.g313",
  "u_registers.g314",
  "u_registers.g315",
  "u_registers.g316",
  "u_registers.g317",
  "u_registers.g318",
  "u_registers.g319",
  "u_registers.g320",
  "u_registers.g321",
  "u_registers.g322",
  "u_registers.g323",
  "u_registers.g324",
  "u_registers.g325",
  "u_registers.g326",
  "u_registers.g327",
  "u_registers.g328",
  "u_registers.g329",
  "u_registers.g498",
  "u_registers.g499",
  "u_registers.g95",
  "u_registers.g96",
  "u_registers.g97",
  "u_registers.g99",
  "wire12376",
  "wire12377",
  "wire12378",
  "wire12379",
  "wire12388",
  "wire12390",
  "wire12391",
  "wire12392",
  "wire12393",
  "wire12394",
  "wire12395",
  "wire12396",
  "wire12397",
  "wire12398",
  "wire12399",
  "wire12400",
  "wire12401",
  "wire12402",
  "wire12403",
  "wire12404",
  "wire12405",
  "wire12406",
  "wire12407",
  "wire12408",
  "wire12414",
  "wire12415",
  "wire12416",
  "wire12417",
  "wire12425",
  "wire12466",
  "wire12467",
  "wire12468",
  "wire12779",
  "wire12780",
  "wire12794",
  "wire12800",
  "wire12801",
  "wire12802",
  "wire12808",
  "wire12811",
  "wire12812",
  "wire12813",
  "wire12814",
  "wire12815",
  "wire12816",
  "wire12848",
  "wire12849",
  "wire12850",
  "wire12851",
  "wire12852",
  "wire12853",
  "wire12854",
  "wire12855",
  "wire12856",
  "wire12857",
  "wire12858",
  "wire12859",
  "wire12860",
  "wire12861",
  "wire12862",
  "wire12863",
  "wire12864",
  "wire12865",
  "wire12890",
  "wire12973",
  "wire12985",
  "wire12986",
  "wire13234",
]
