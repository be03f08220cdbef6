{
    "layers": {
        "TopMetal1": {
            "layer": 126,
            "datatype": 0,
            "name": "TopMetal1",
            "space_to_outline": 0,
            "non-opc": {
                "datatype": 22,
                "width": [
                    10.0,
                    5.0
                ],
                "height": [
                    5.0
                ],
                "space_to_fill": 3.0,
                "space_to_non_fill": 4.9
            }
        }
    }
}