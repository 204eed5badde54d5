# Records of the partition case window that the span limit changes, by line in the file (the
# title line is line 1), each with its record in release 1.1 and in release 1.2. Written by
# eco/span/compare_window.py --write from the output of python3 model/span_probe.py --span 16383 --rule hold --show 100; do not edit.
2014 released F 2 0 -1 0 1 0 18233 4 0 4 47 39 00 00
2014 span F 2 0 -1 0 1 0 18233 1 0 4 47 39 00 00
2017 released L 1 18233
2017 span L 1 17233
2018 released F 2 0 -1 0 1 0 19233 4 0 4 4b 21 00 00
2018 span F 2 0 -1 0 1 0 19233 1 0 4 4b 21 00 00
2021 released L 1 19233
2021 span L 1 17233
2022 released F 2 0 -1 0 1 0 20233 4 0 4 4f 09 00 00
2022 span F 2 0 -1 0 1 0 20233 1 0 4 4f 09 00 00
2025 released L 1 20233
2025 span L 1 17233
2026 released F 2 0 -1 0 1 0 21233 4 0 4 52 f1 00 00
2026 span F 2 0 -1 0 1 0 21233 1 0 4 52 f1 00 00
2029 released L 1 21233
2029 span L 1 17233
2030 released F 2 0 -1 0 1 0 22233 4 0 4 56 d9 00 00
2030 span F 2 0 -1 0 1 0 22233 1 0 4 56 d9 00 00
2033 released L 1 22233
2033 span L 1 17233
2034 released F 2 0 -1 0 1 0 23233 4 0 4 5a c1 00 00
2034 span F 2 0 -1 0 1 0 23233 1 0 4 5a c1 00 00
2037 released L 1 23233
2037 span L 1 17233
2038 released F 2 0 -1 0 1 0 24233 4 0 4 5e a9 00 00
2038 span F 2 0 -1 0 1 0 24233 1 0 4 5e a9 00 00
2041 released L 1 24233
2041 span L 1 17233
2042 released F 2 0 -1 0 1 0 25233 4 0 4 62 91 00 00
2042 span F 2 0 -1 0 1 0 25233 1 0 4 62 91 00 00
2045 released L 1 25233
2045 span L 1 17233
2046 released F 2 0 -1 0 1 0 26233 4 0 4 66 79 00 00
2046 span F 2 0 -1 0 1 0 26233 1 0 4 66 79 00 00
2049 released L 1 26233
2049 span L 1 17233
2050 released F 2 0 -1 0 1 0 27233 4 0 4 6a 61 00 00
2050 span F 2 0 -1 0 1 0 27233 1 0 4 6a 61 00 00
2053 released L 1 27233
2053 span L 1 17233
2054 released F 2 0 -1 0 1 0 28233 4 0 4 6e 49 00 00
2054 span F 2 0 -1 0 1 0 28233 1 0 4 6e 49 00 00
2057 released L 1 28233
2057 span L 1 17233
2058 released F 2 0 -1 0 1 0 29233 4 0 4 72 31 00 00
2058 span F 2 0 -1 0 1 0 29233 1 0 4 72 31 00 00
2061 released L 1 29233
2061 span L 1 17233
2062 released F 2 0 -1 0 1 0 30233 4 0 4 76 19 00 00
2062 span F 2 0 -1 0 1 0 30233 1 0 4 76 19 00 00
2065 released L 1 30233
2065 span L 1 17233
2066 released F 2 0 -1 0 1 0 31233 4 0 4 7a 01 00 00
2066 span F 2 0 -1 0 1 0 31233 1 0 4 7a 01 00 00
2069 released L 1 31233
2069 span L 1 17233
2070 released F 2 0 -1 0 1 0 32233 4 0 4 7d e9 00 00
2070 span F 2 0 -1 0 1 0 32233 1 0 4 7d e9 00 00
2073 released L 1 32233
2073 span L 1 17233
2074 released F 2 0 -1 0 1 0 33233 4 0 4 81 d1 00 00
2074 span F 2 0 -1 0 1 0 33233 1 0 4 81 d1 00 00
2077 released L 1 33233
2077 span L 1 17233
2078 released F 2 0 -1 0 1 0 34233 6 0 4 85 b9 00 00
2078 span F 2 0 -1 0 1 0 34233 1 0 4 85 b9 00 00
2081 released L 1 34233
2081 span L 1 17233
2082 released F 2 0 -1 0 1 0 35233 6 0 4 89 a1 00 00
2082 span F 2 0 -1 0 1 0 35233 1 0 4 89 a1 00 00
2085 released L 1 35233
2085 span L 1 17233
2086 released F 2 0 -1 0 1 0 36233 6 0 4 8d 89 00 00
2086 span F 2 0 -1 0 1 0 36233 1 0 4 8d 89 00 00
2089 released L 1 36233
2089 span L 1 17233
2090 released F 2 0 -1 0 1 0 37233 6 0 4 91 71 00 00
2090 span F 2 0 -1 0 1 0 37233 1 0 4 91 71 00 00
2093 released L 1 37233
2093 span L 1 17233
2094 released F 2 0 -1 0 1 0 38233 6 0 4 95 59 00 00
2094 span F 2 0 -1 0 1 0 38233 1 0 4 95 59 00 00
2097 released L 1 38233
2097 span L 1 17233
2098 released F 2 0 -1 0 1 0 39233 6 0 4 99 41 00 00
2098 span F 2 0 -1 0 1 0 39233 1 0 4 99 41 00 00
2101 released L 1 39233
2101 span L 1 17233
2102 released F 2 0 -1 0 1 0 40233 6 0 4 9d 29 00 00
2102 span F 2 0 -1 0 1 0 40233 1 0 4 9d 29 00 00
2105 released L 1 40233
2105 span L 1 17233
2106 released F 2 0 -1 0 1 0 41233 6 0 4 a1 11 00 00
2106 span F 2 0 -1 0 1 0 41233 1 0 4 a1 11 00 00
2109 released L 1 41233
2109 span L 1 17233
2113 released L 1 41233
2113 span L 1 17233
2115 released R 1 00000f4f ffffffff
2115 span R 1 00000f0f ffffffff
2117 released R 3 0001a111 ffffffff
2117 span R 3 00014351 ffffffff
2126 released R 6 0000002d ffffffff
2126 span R 6 00000035 ffffffff
2127 released R 10 00000008 ffffffff
2127 span R 10 00000000 ffffffff
2170 released L 1 41233
2170 span L 1 17233
2172 released R 1 00000f4f ffffffff
2172 span R 1 00000f0f ffffffff
2174 released R 3 0001a111 ffffffff
2174 span R 3 00014351 ffffffff
2183 released R 6 0000002d ffffffff
2183 span R 6 00000035 ffffffff
2184 released R 10 00000008 ffffffff
2184 span R 10 00000000 ffffffff
