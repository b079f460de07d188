ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
04010401
04010401
ffe8ffe8
ffe8ffe8
