# Written by eco/frozen_exceptions.py from the routed base and the ECO layout: do not edit by hand
[frozen]
start = "build/route/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "drain_*", "_080704_", "_080708_", "_081921_", "_081922_", "_081923_", "_081924_", "_083205_",
  "_083209_", "_083608_", "_083611_", "_084665_", "_084666_", "_084667_", "_084668_", "_085634_",
  "_085638_", "_086030_", "_086032_", "_086752_", "_086753_", "_086754_", "_086756_", "_087444_",
  "_087445_", "_087446_", "_087447_", "_087449_", "_087889_", "_087890_", "_087891_", "_087892_",
  "_087893_", "_088019_", "_088020_", "_088022_", "_088023_", "_088024_", "_088524_", "_089561_",
  "_089562_", "_089566_", "_089666_", "_089668_", "_089669_", "_089670_", "_090399_", "_090400_",
  "_090401_", "_090402_", "_090404_", "_090907_", "_090908_", "_090909_", "_090910_", "_090911_",
  "_090912_", "_092038_", "_092039_", "_092040_", "_092041_", "_092043_", "_092540_", "_092542_",
  "_092870_", "_092873_", "_093081_", "_093082_", "_093083_", "_093750_", "_093752_", "_093753_",
  "_093754_", "_094167_", "_094168_", "_094169_", "_094407_", "_094408_", "_094410_", "_094411_",
  "_094412_", "_094887_", "_094891_", "_095928_", "_095929_", "_095930_", "_096088_", "_096089_",
  "_096091_", "_096093_", "_096902_", "_096903_", "_096904_", "_096905_", "_096906_", "output211",
  "output212", "output213", "output214", "output215", "output216", "output217", "output218", "output219",
  "output220", "output221", "output222", "output223", "output224", "output225", "output226", "output227",
  "output228", "output229", "output230", "output231", "output232", "output233", "output234", "output235",
  "output236", "output237", "output238", "output239", "output240", "output241", "output242", "output243",
  "output244", "output245", "output246", "output247", "output248", "output249", "output250", "output251",
  "output252", "output253", "output254", "output255", "output256", "output257", "output258", "output259",
  "output260", "output261", "output262", "output263", "output264", "output265", "output266", "output267",
  "output268", "output269", "output270", "output271", "output272", "output273", "output274", "output275",
  "output276", "output277", "output278", "output279", "output280", "output281", "output282", "output283",
  "output284", "output285", "output286", "output287", "output288", "output289", "output290", "output291",
  "output292", "output293", "output294", "output295", "output296", "output297", "output298", "output299",
  "output300", "output301", "output302", "output303", "output304", "output305", "output306", "output307",
  "output308", "output309", "output310", "output311", "output312", "output313", "output314", "output315",
  "output316", "output317", "output318", "output319", "output320", "output321", "output322", "output323",
  "output324", "output325", "output326", "output327", "output328", "output329", "output330", "output331",
  "output332", "output333", "output334", "output335", "output336", "output337", "output338", "output339",
  "output340", "output341", "output342", "output343", "output344", "output345", "output346", "output347",
  "output348", "output349", "output350", "output351", "output352", "output353", "output354", "output355",
  "output356", "output357", "output358", "output359", "output360", "output361", "output362", "output363",
  "output364", "output365", "output366", "output367", "output368", "output369", "output370", "output371",
  "output372", "output373", "output374", "output375", "output376", "output377", "output378", "output379",
  "output380", "output381", "rebuffer10521", "rebuffer21624", "load_slew13807", "load_slew13809", "load_slew21441",
]
reason = "The drain pins move to the north edge, where the memory writer's new place needs them, so their shapes, edge and order along the edges change. The base cells listed are the port buffers of the drain outputs, which move to rows near their new pins and may be resized; repeaters that the ECO adds count under the goal on cells added and moved."
