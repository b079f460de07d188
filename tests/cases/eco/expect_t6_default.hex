04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
04010401
